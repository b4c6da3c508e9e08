#!/bin/sh
# Patched copy of the sources

set -u
cd "$(dirname "$0")/.."
root=$(pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/apply_eco.sh OUT_DIR PATCH..."
out=$1
shift

# Check the tool and the patches
command -v patch >/dev/null 2>&1 || fail "tools patch not found"
for file in "$@"; do
  [ -f "$file" ] || fail "patch $file not found"
done

# Refuse a folder that this script did not write, since it is emptied first
if [ -e "$out" ] && [ ! -f "$out/.eco_patches" ] && [ -n "$(ls -A "$out" 2>/dev/null)" ]; then
  fail "folder $out exists and was not written by apply_eco.sh"
fi

# Copy the sources that the patches touch and the benches read
rm -rf "$out"
mkdir -p "$out" || fail "folder $out could not be made"
echo "Copying rtl, model, tb, doc, sim, tests and design.json to $out"
cp -r rtl model tb doc sim tests design.json "$out"/ || fail "copy the sources could not be copied to $out"
: >"$out/.eco_patches"

# Apply each patch in order
# A hunk that needs fuzz is rejected, and a rejected hunk stops the script. Each
# patch is tried first, so that a failed one leaves the copy as it was before it.
for file in "$@"; do
  case $file in
    /*) path=$file ;;
    *) path=$root/$file ;;
  esac
  echo "Applying $file"
  options="-p1 --no-backup-if-mismatch --fuzz=0 --forward --batch --reject-file=- -i $path"
  if ! output=$(cd "$out" && patch --dry-run $options 2>&1); then
    echo "$output"
    fail "patch $file did not apply cleanly to $out"
  fi
  echo "$output" | sed 's/^/  /'
  if echo "$output" | grep -qi "fuzz"; then
    fail "patch $file needed fuzz"
  fi
  (cd "$out" && patch --silent $options) || fail "patch $file failed after its dry run"
  echo "$file" >>"$out/.eco_patches"
done
echo "PASS apply_eco $# patches applied in $out"
