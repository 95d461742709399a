#!/usr/bin/env bash
# Release comparison rejects a DEF that differs by one character
set -euo pipefail

digests=$1
work=build/tests/release_def_changed
mkdir -p "$work/build/reva"

# Change one coordinate in a copy of revision A's final DEF
echo "changing one character in a copy of build/reva/final.def"
sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' build/reva/final.def > "$work/build/reva/final.def"
if cmp -s build/reva/final.def "$work/build/reva/final.def"; then
  echo "FAIL: the copy was not changed"
  exit 1
fi

# Expect the comparison to fail on that DEF
echo "comparing the changed copy with the release digests"
if (cd "$work" && grep " build/reva/final.def$" "$OLDPWD/$digests" | sha256sum --strict -c -) > "$work/compare.log" 2>&1; then
  cat "$work/compare.log"
  echo "FAIL: the comparison passed a changed DEF"
  exit 1
fi
cat "$work/compare.log"
echo "1 passed, 0 failed"
