#!/usr/bin/env bash
# Takes one cluster of spares out of a copy of each level's final layout:
# spare-coverage must pass on the layouts and fail on the copies with the
# distance over its limit. Make variables given as arguments (GRADE=1200,
# SPARE_PART_DEF=..., SPARE_PROBE_DIR=...) reach every make call.
set -u
cd "$(dirname "$0")/../.."

settings=("$@")
value() {
  make -s --no-print-directory "${settings[@]}" --eval "probe-value: ; @echo \$($1)" probe-value
}

work=$(value SPARE_PROBE_DIR)/coverage
prefix=$(value SPARE_PREFIX)
rm -rf "$work"
mkdir -p "$work"

# BAD COPIES
python3 tests/spares/spare_def.py drop --prefix "$prefix" --def "$(value SPARE_PART_DEF)" --out "$work/part.def" \
  --lef $(value CELL_LEFS) $(value MACRO_LEFS) || exit 1
python3 tests/spares/spare_def.py drop --prefix "$prefix" --def "$(value SPARE_TOP_DEF)" --out "$work/top.def" \
  --lef $(value CELL_LEFS) $(value PART_LEF) || exit 1

# CHECKS
make --no-print-directory "${settings[@]}" spare-coverage CHECKS_BUILD="$work/good" > "$work/good.log" 2>&1
make --no-print-directory "${settings[@]}" spare-coverage CHECKS_BUILD="$work/bad" \
  SPARE_PART_DEF="$work/part.def" SPARE_TOP_DEF="$work/top.def" > "$work/bad.log" 2>&1
bad=$?
grep "^RESULT" "$work/good.log" | sed "s/^/layouts: /"
grep "^RESULT" "$work/bad.log" | sed "s/^/copies:  /"

# A level whose layout already misses the limit cannot show the copy
# failing, so it is reported and left out; at least one level must be
# probed.
probed=0
missed=0
for level in part top; do
  if ! grep -Eq "^RESULT ${level}_spare_distance_um [0-9.]+ <=[0-9.]+ PASS " "$work/good.log"; then
    echo "NOT PROBED: $level misses the limit on the layout itself ($work/good.log)"
    continue
  fi
  probed=$((probed + 1))
  if ! grep -Eq "^RESULT ${level}_spare_distance_um [0-9.]+ <=[0-9.]+ FAIL " "$work/bad.log" \
     || ! grep -Eq "^RESULT ${level}_spare_types_missing 0 <=0 PASS " "$work/bad.log"; then
    echo "MISSED: $level without a cluster did not fail on distance alone ($work/bad.log)"
    missed=$((missed + 1))
  fi
done
if [ $probed -gt 0 ] && [ $missed -eq 0 ] && [ $bad -ne 0 ]; then
  echo "CAUGHT: a cluster taken out fails spare-coverage at every level probed ($probed)"
  exit 0
fi
[ $probed -gt 0 ] || echo "MISSED: no level passes on its layout, so none was probed"
exit 1
