#!/bin/sh
# Release 3.2 case patch
set -e
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
scratch=build/eco/cases
export LC_ALL=C

# Copy the release cases twice, and the model once with the ECO's changes
rm -rf "$scratch"
mkdir -p "$scratch/a/tests" "$scratch/b/tests" "$scratch/b/model"
cp -r tests/cases "$scratch/a/tests/"
cp -r tests/cases "$scratch/b/tests/"
cp model/*.py "$scratch/b/model/"
if ! patch -s -d "$scratch/b" -p1 < eco/model.patch; then
    echo "FAIL  eco/model.patch does not apply to model/"
    exit 1
fi

# Write the release 3.2 cases over the second copy, which the patched generator takes for its own
echo "generating the release 3.2 cases in $scratch/b/tests/cases"
"$PYTHON" "$scratch/b/model/gen_cases.py"

# Diff the two, without timestamps so that the patch is the same on every run
status=0
(cd "$scratch" && diff -ruN a/tests/cases b/tests/cases) > "$scratch/raw.patch" || status=$?
if [ "$status" -gt 1 ]; then
    echo "FAIL  diff of the case folders"
    exit 1
fi
if [ "$status" -eq 0 ]; then
    echo "FAIL  the release 3.2 cases are the release cases"
    exit 1
fi
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' "$scratch/raw.patch" > "$scratch/cases.patch"

# Compare with the kept patch (--check), or replace it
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
