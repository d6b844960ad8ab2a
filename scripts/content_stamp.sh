#!/bin/sh
# ============================================================================
# content_stamp.sh : rewrite a stamp only when its inputs' content changes
# ============================================================================

# Usage: content_stamp.sh STAMP INPUT...
# The stamp holds the inputs' checksums. It keeps its date while they are
# unchanged, so a stage that depends on it is not redone for a new date alone.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sums=$(sha256sum "$@")
if [ ! -f "$stamp" ] || [ "$sums" != "$(cat "$stamp")" ]; then
    printf '%s\n' "$sums" > "$stamp"
fi
