#!/bin/bash
set -euo pipefail

dry_run=0
newer=0
while [[ $1 == --* ]]; do
  case $1 in
    --dry-run) dry_run=1 ;;
    --newer) newer=1 ;;
  esac
  shift
done
stamp_dir=$1
file=$2
stamp=$stamp_dir/$file.sha256
held=$stamp.date

hash=
if [ -f "$file" ]; then
  hash=$(sha256sum < "$file")
  hash=${hash%% *}
fi
same=0
if [ -f "$stamp" ] && [ "$(< "$stamp")" = "$hash" ]; then
  same=1
fi

# DRY RUN
# The stamp is touched when its file changed or is to be made, so that make -n lists the
# targets behind it, and its own date is held until a run finds the content unchanged. A file
# newer than its stamp and not to be made was rewritten earlier with the same content.
if [ $dry_run -eq 1 ]; then
  if [ ! -f "$stamp" ]; then
    exit 0
  fi
  if [ $same -eq 0 ] || { [ $newer -eq 1 ] && [ ! "$file" -nt "$stamp" ]; }; then
    if [ ! -e "$held" ]; then
      touch -r "$stamp" "$held"
    fi
    touch "$stamp"
  elif [ -e "$held" ]; then
    touch -r "$held" "$stamp"
    rm -f "$held"
  fi
  exit 0
fi

# REAL RUN
if [ ! -f "$file" ]; then
  echo "content_stamp.sh: no file $file" >&2
  exit 1
fi
if [ $same -eq 1 ]; then
  if [ -e "$held" ]; then
    touch -r "$held" "$stamp"
    rm -f "$held"
  fi
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
temporary=$(mktemp "$stamp.XXXXXX")
printf '%s\n' "$hash" > "$temporary"
chmod 644 "$temporary"
# A first stamp takes the date of its file, so that results built before the stamps existed
# are judged once by dates and are not all redone.
if [ ! -e "$stamp" ]; then
  touch -r "$file" "$temporary"
fi
mv -f "$temporary" "$stamp"
rm -f "$held"
