#!/bin/sh
# usage: stamp.sh STAMP [NAME=VALUE | FILE]...
# writes STAMP only when the hash of the named files' content and values changes
set -eu
stamp=$1
shift
new=$stamp.new
mkdir -p "$(dirname "$stamp")"
for item in "$@"; do
    case $item in
        *=*) printf '%s\n' "$item" ;;
        *) if [ -f "$item" ]; then
               printf '%s %s\n' "$(sha256sum < "$item" | cut -d' ' -f1)" "$item"
           else
               echo "stamp: missing input $item" >&2
               exit 1
           fi ;;
    esac
done > "$new"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv -f "$new" "$stamp"
fi
