#!/bin/sh
# writes STAMP with a digest of the named files' names and contents, and
# leaves it untouched when the digest has not changed, so that make redoes a
# stage only when the content of its inputs changes
set -eu
stamp=$1
shift
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
done
digest=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done | sha256sum)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  printf '%s\n' "$digest" > "$stamp"
fi
