#!/bin/sh
# stamp FILE INPUT...: rewrite FILE only when the content hash of the inputs changes
# Only the inputs' contents count, in order, and not their paths, so that a stage copied into another
# output folder is not run again. A missing input stops the stage.
set -e
stamp=$1
shift
sums=$(for input in "$@"; do
  [ -f "$input" ] || { echo "stamp: $input is missing" >&2; exit 1; }
  sha256sum < "$input" | cut -d' ' -f1
done)
new=$(printf '%s\n' "$sums" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
