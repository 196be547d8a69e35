#!/usr/bin/env bash
# base_hashes.sh write LIST COMMIT FILE...   list the SHA-256 of a released build's results
# base_hashes.sh check LIST                  stop when a result differs from its listed hash
set -euo pipefail

action=$1
list=$2
shift 2

case $action in
  write)
    commit=$1
    shift
    {
      echo "# SHA-256 of release 1.2's databases and netlists, written by scripts/base_hashes.sh"
      echo "# from a build of $commit"
      sha256sum "$@"
    } > "$list"
    cat "$list"
    ;;
  check)
    test -s "$list" || { echo "FAIL no hash list $list"; exit 1; }
    failed=0
    checked=0
    while read -r hash file; do
      [[ -z $hash || $hash == \#* ]] && continue
      checked=$((checked + 1))
      if [ ! -s "$file" ]; then
        echo "FAIL $file is missing"
        failed=1
      elif [ "$(sha256sum < "$file" | cut -d' ' -f1)" != "$hash" ]; then
        echo "FAIL $file differs from release 1.2"
        failed=1
      else
        echo "same $file"
      fi
    done < "$list"
    ((checked > 0)) || { echo "FAIL $list lists no file"; exit 1; }
    ((failed == 0)) || exit 1
    echo "base: $checked files as released"
    ;;
  *)
    echo "usage: base_hashes.sh write LIST COMMIT FILE... | check LIST" >&2
    exit 2
    ;;
esac
