#!/bin/sh
# Copies the sources of SOURCE into DEST and applies the credit-overflow patch there
set -eu

if [ $# -ne 2 ]; then
  echo "usage: eco/apply_patch.sh SOURCE DEST" >&2
  exit 2
fi
source=$1
dest=$2
patch_file=$(cd "$(dirname "$0")" && pwd)/credit_overflow.patch

rm -rf "$dest/rtl" "$dest/tb" "$dest/model" "$dest/doc"
mkdir -p "$dest/doc"
cp -R "$source/rtl" "$source/tb" "$source/model" "$dest/"
cp "$source/doc/interface.rst" "$dest/doc/"

# No fuzz, so that a patch that no longer fits fails rather than lands nearby. The dry run
# keeps a patch that fails part way from leaving a half-patched copy behind.
check=$(patch -p1 -d "$dest" --no-backup-if-mismatch --batch --forward --fuzz=0 --dry-run < "$patch_file") || {
  echo "$check" >&2
  echo "apply_patch: the patch does not apply to $source" >&2
  exit 1
}
patch -p1 -d "$dest" --no-backup-if-mismatch --batch --forward --fuzz=0 < "$patch_file"
