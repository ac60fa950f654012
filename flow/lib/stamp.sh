#!/bin/sh
# stamp FILE INPUT...: rewrite FILE only when the content hash of the inputs changes
stamp=$1
shift
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
