#!/bin/sh
# Hand-off check on damaged views

set -u
views=$1
top=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Link every view into a fresh folder, so a case can damage its own copy.
fresh() {
  rm -rf "$work/views"
  mkdir "$work/views"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$work/views/$(basename "$file")"
  done
}

# Run the check and compare its verdict and message with what is expected.
expect() {
  name=$1 want=$2 message=$3
  echo "test_handoff_check: $name"
  python3 scripts/check_handoff.py --dir "$work/views" --top "$top" > "$work/$name.log" 2>&1
  got=$?
  if [ "$want" = pass ] && [ $got -ne 0 ]; then
    echo "test_handoff_check: FAIL $name: the check failed on the views as built"
    grep FAIL "$work/$name.log"
    status=1
  elif [ "$want" = fail ] && { [ $got -ne 1 ] || ! grep -q "FAIL $message" "$work/$name.log"; }; then
    echo "test_handoff_check: FAIL $name: the check did not report '$message'"
    cat "$work/$name.log"
    status=1
  else
    echo "test_handoff_check: PASS $name"
  fi
}

# the views as built pass
fresh
expect built pass ""

# the abstract left out
fresh
rm "$work/views/$top.lef"
expect missing_lef fail "$top.lef: missing"

# the fast parasitics empty
fresh
rm "$work/views/${top}_ff.spef"
: > "$work/views/${top}_ff.spef"
expect empty_spef fail "${top}_ff.spef: empty"

# the typical timing view of another cell
fresh
rm "$work/views/${top}_tt.lib"
sed "s/cell (\"$top\")/cell (\"other\")/" "$views/${top}_tt.lib" > "$work/views/${top}_tt.lib"
expect other_cell fail "${top}_tt.lib: does not name the top"

# the shift constraints of another design
fresh
rm "$work/views/${top}_shift.sdc"
sed "s/^current_design .*/current_design other/" "$views/${top}_shift.sdc" > "$work/views/${top}_shift.sdc"
expect other_design fail "${top}_shift.sdc: does not name the top"

# the GDS cut off before the top structure
fresh
rm "$work/views/$top.gds"
head -c 1000000 "$views/$top.gds" > "$work/views/$top.gds"
expect cut_gds fail "$top.gds: does not name the top"

exit $status
