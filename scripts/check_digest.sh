#!/bin/sh
# compares a file's SHA-256 digest with the first digest in a record file
set -eu
record=$1
file=$2
[ -f "$record" ] || { echo "digest check could not run: no record $record"; exit 1; }
[ -f "$file" ] || { echo "digest check could not run: no file $file"; exit 1; }
expected=$(awk '/^[0-9a-f]{64} / {print $1; exit}' "$record")
[ -n "$expected" ] || { echo "digest check could not run: no digest line in $record"; exit 1; }
actual=$(sha256sum < "$file" | awk '{print $1}')
if [ "$actual" != "$expected" ]; then
  echo "digest check failed: $file ($actual) differs from $(grep -m1 "^$expected " "$record" | cut -d' ' -f2-)"
  exit 1
fi
echo "digest check passed: $file equals $(grep -m1 "^$expected " "$record" | cut -d' ' -f2-)"
