#!/bin/sh
# ============================================================================
# stamp.sh -- rewrite a stamp only when its inputs' content changes
# ============================================================================

stamp=$1
shift

signature=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$signature" ]; then
    echo "$signature" > "$stamp"
fi
