#!/usr/bin/env bash
# Content stamp of a make stage
#
# Usage: content_stamp.sh STAMP FILE... [-- NAME=VALUE...]
# STAMP is rewritten only when the digest of the files and values changes,
# so make redoes a stage on new content and never on a new date alone.
set -euo pipefail

stamp=$1
shift
files=()
values=()
while (($#)); do
    if [[ $1 == -- ]]; then
        shift
        values=("$@")
        break
    fi
    files+=("$1")
    shift
done

# Check the inputs
for file in "${files[@]}"; do
    if [[ ! -f $file ]]; then
        echo "stamp $(basename "$stamp"): input $file is missing" >&2
        exit 1
    fi
done

# Hash contents and values
digest=$({
    sha256sum -- "${files[@]}"
    printf '%s\n' "${values[@]}"
} | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only on a change
if [[ -f $stamp && $(<"$stamp") == "$digest" ]]; then
    echo "stamp $(basename "$stamp"): unchanged"
else
    mkdir -p "$(dirname "$stamp")"
    echo "$digest" >"$stamp"
    echo "stamp $(basename "$stamp"): inputs changed, stage will run"
fi
