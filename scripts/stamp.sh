#!/bin/sh
# usage: stamp.sh STAMP [NAME=VALUE ..] -- FILE ..
# The stamp holds one sum over the settings and the contents of the files. It is written only when that
# sum changes, so make redoes a stage after an edit of its inputs and never after a mere touch.
set -eu

stamp=$1
shift

settings=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    settings="$settings$1
"
    shift
done
[ $# -gt 0 ] && shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: $file is missing" >&2
        exit 1
    fi
done

sum=$({ printf '%s' "$settings"; [ $# -gt 0 ] && sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
