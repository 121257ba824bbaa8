#!/usr/bin/env bash
# Hand mutants of the STATUS[3] expression, one at a time in a copy of the
# checked-out sources: the top bench must fail on each of them.
set -u
cd "$(dirname "$0")/../.."

src=.
original="STATUS:  ahb_hrdata = {28'd0, |error_flags, busy, clear_pending, core_ready};"
if ! grep -qF "$original" $src/rtl/top/dwu_ahb_regs.sv; then
  echo "probe: rtl/top/dwu_ahb_regs.sv has no STATUS line to mutate"
  exit 1
fi

# The first entry is the line itself, which must pass, so that a
# broken copy is never taken for a caught mutant.
mutants=(
  "{28'd0, |error_flags, busy, clear_pending, core_ready}"
  "{28'd0, error_flags[0], busy, clear_pending, core_ready}"
  "{28'd0, error_flags[1], busy, clear_pending, core_ready}"
  "{28'd0, error_flags[2], busy, clear_pending, core_ready}"
  "{28'd0, &error_flags, busy, clear_pending, core_ready}"
  "{28'd0, 1'b0, busy, clear_pending, core_ready}"
  "{28'd0, 1'b1, busy, clear_pending, core_ready}"
  "{28'd0, |error_flags[1:0], busy, clear_pending, core_ready}"
  "{27'd0, |error_flags, 1'b0, busy, clear_pending, core_ready}"
)

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0
for index in "${!mutants[@]}"; do
  rm -rf "$work/src"
  mkdir -p "$work/src"
  cp -r rtl tb "$work/src"
  python3 - "$work/src/rtl/top/dwu_ahb_regs.sv" "$original" "STATUS:  ahb_hrdata = ${mutants[$index]};" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
assert text.count(old) == 1
open(path, "w").write(text.replace(old, new))
PY
  rtl=$(make --no-print-directory -s -f - print <<MK
include Makefile
print:
	@echo \$(addprefix $work/src/,\$(ALL_RTL))
MK
)
  if make --no-print-directory bench-top ALL_RTL="$rtl" TOP_BENCH=$work/src/tb/dwu_tb.sv BENCH_TOP_DIR=$work/bench > "$work/bench.log" 2>&1; then
    if [ $index -eq 0 ]; then
      echo "PASS unchanged line"
      continue
    fi
    echo "MISSED mutant $index: ${mutants[$index]}"
    missed=$((missed + 1))
  elif [ $index -eq 0 ]; then
    tail -5 "$work/bench.log"
    echo "probe: the bench fails on the unchanged copy"
    exit 1
  else
    echo "CAUGHT mutant $index: ${mutants[$index]} ($(grep -c '^FAIL' "$work/bench.log") runs fail)"
  fi
done
test $missed -eq 0
