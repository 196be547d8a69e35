#!/bin/sh
# usage: layout_picture.sh PLACED.def OUTPUT.png [WIDTH]
set -e
export PICTURE_DEF="$1" PICTURE_PNG="$2" PICTURE_WIDTH="${3:-900}"
export QT_QPA_PLATFORM=offscreen
openroad -no_init -no_splash -exit "$(dirname "$0")/layout_picture.tcl"
test -s "$PICTURE_PNG"
