#!/usr/bin/env bash
# Shows that make stops when the STATUS error patch does not apply cleanly:
# one context line of a copy of the patch is changed, and status-src must
# fail with its message and leave no patched copy.
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed '0,/^ .*CTRL: /s/^\( .*CTRL: .*\)$/\1 \/\/ changed/' eco/status_error.patch > "$work/bad.patch"
if cmp -s eco/status_error.patch "$work/bad.patch"; then
  echo "probe: the context line to change was not found"
  exit 1
fi

make --no-print-directory status-src STATUS_PATCH="$work/bad.patch" STATUS_BUILD="$work/build" > "$work/make.log" 2>&1
status=$?
cat "$work/make.log"
if [ $status -ne 0 ] && grep -q "does not apply cleanly" "$work/make.log" && [ ! -e "$work/build/src" ]; then
  echo "CAUGHT: a patch that does not apply stops make"
else
  echo "MISSED: make exit $status"
  exit 1
fi
