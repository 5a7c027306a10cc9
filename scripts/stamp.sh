#!/bin/sh
# stamp.sh STAMP FILE...
# Rewrites STAMP only when the contents of the files change, so that make rebuilds by content and not by date.
stamp=$1
shift
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
