#!/bin/sh
# usage: stamp.sh STAMP SETTING... -- FILE...
# Rewrites STAMP only when the settings or the content of the files change,
# so that make reruns a stage on content and not on file dates.
stamp=$1
shift
digest=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    printf 'setting %s\n' "$1"
    shift
  done
  [ $# -gt 0 ] && shift
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp.sh: missing input $file" >&2
      exit 1
    fi
    printf 'file %s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
) || exit 1
digest=$(printf '%s' "$digest" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
echo "$digest" > "$stamp"
