#!/usr/bin/env bash
# Takes the prefix off one spare scan flop in a copy of each level's final
# layout: part-check-final and top-check-final must pass on the layouts and
# fail on the copies, naming that flop. Make variables given as arguments
# (GRADE=1200, SPARE_PART_DEF=..., SPARE_PROBE_DIR=...) reach every make call.
set -u
cd "$(dirname "$0")/../.."

settings=("$@")
value() {
  make -s --no-print-directory "${settings[@]}" --eval "probe-value: ; @echo \$($1)" probe-value
}

work=$(value SPARE_PROBE_DIR)/chains
prefix=$(value SPARE_PREFIX)
rm -rf "$work"
mkdir -p "$work"

# BAD COPIES
part_flop=$(python3 tests/spares/spare_def.py rename --prefix "$prefix" --def "$(value SPARE_PART_DEF)" --out "$work/part.def") || exit 1
top_flop=$(python3 tests/spares/spare_def.py rename --prefix "$prefix" --def "$(value SPARE_TOP_DEF)" --out "$work/top.def") || exit 1
echo "$part_flop"
echo "$top_flop"
part_flop=$(echo "$part_flop" | awk '{print $3}')
top_flop=$(echo "$top_flop" | awk '{print $3}')

# CHECKS
caught=1
for level in part top; do
  make --no-print-directory "${settings[@]}" $level-check-final > "$work/${level}_good.log" 2>&1
  good=$?
  variable=$([ $level = part ] && echo SPARE_PART_DEF || echo SPARE_TOP_DEF)
  make --no-print-directory "${settings[@]}" $level-check-final $variable="$work/$level.def" > "$work/${level}_bad.log" 2>&1
  bad=$?
  if [ $level = part ]; then
    expected="^FAIL chain coverage .*off: .*\b$part_flop\b"
  else
    expected="top scan flops are on no chain: .*\b$top_flop\b"
  fi
  grep -E "chain coverage|check_top_floorplan:" "$work/${level}_good.log" | sed "s/^/layout: /"
  grep -E "chain coverage|check_top_floorplan:" "$work/${level}_bad.log" | sed "s/^/copy:   /"
  if [ $good -ne 0 ]; then
    echo "MISSED: $level-check-final fails on the layout itself (exit $good, $work/${level}_good.log)"
    caught=0
  elif [ $bad -eq 0 ] || ! grep -Eq "$expected" "$work/${level}_bad.log"; then
    echo "MISSED: $level-check-final exit $bad on the copy, without the expected message ($work/${level}_bad.log)"
    caught=0
  fi
done
if [ $caught = 1 ]; then
  echo "CAUGHT: a spare flop without the prefix fails the chain check at both levels"
  exit 0
fi
exit 1
