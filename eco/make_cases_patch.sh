#!/bin/sh
# Release 1.1 case patch
set -e
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
scratch=build/eco/cases
export LC_ALL=C

# Copy the release cases twice and write the ECO cases over one copy
rm -rf "$scratch"
mkdir -p "$scratch/a/tests" "$scratch/b/tests"
cp -r tests/cases "$scratch/a/tests/"
cp -r tests/cases "$scratch/b/tests/"
echo "generating the release 1.1 cases in $scratch/b/tests/cases"
"$PYTHON" model/gen_cases.py --eco "$scratch/b/tests/cases"

# Diff the two, without timestamps so that the patch is the same on every run
status=0
(cd "$scratch" && diff -ruN a/tests/cases b/tests/cases) > "$scratch/raw.patch" || status=$?
if [ "$status" -gt 1 ]; then
    echo "FAIL  diff of the case folders"
    exit 1
fi
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' "$scratch/raw.patch" > "$scratch/cases.patch"

# Compare with the committed patch (--check), or replace it
if [ "$1" = "--check" ]; then
    if cmp -s "$scratch/cases.patch" eco/cases.patch; then
        echo "pass  eco/cases.patch matches the generator"
    else
        echo "FAIL  eco/cases.patch differs from the generator ($scratch/cases.patch)"
        exit 1
    fi
else
    cp "$scratch/cases.patch" eco/cases.patch
    echo "wrote eco/cases.patch ($(grep -c '^diff ' eco/cases.patch) files)"
fi
