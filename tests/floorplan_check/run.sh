#!/bin/sh
# Floorplan check on damaged layouts

set -u
good_def=$1
good_chains=$2
settings=flow/settings/flow.tcl
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Run the check and compare its verdict and message with what is expected.
expect() {
  name=$1 want=$2 message=$3 def=$4 chains=$5
  echo "test_floorplan_check: $name"
  python3 scripts/check_floorplan.py --def "$def" --chains "$chains" --settings "$settings" > "$work/$name.log" 2>&1
  got=$?
  if [ "$want" = pass ] && [ $got -ne 0 ]; then
    echo "test_floorplan_check: FAIL $name: the check failed on the layout as built"
    grep FAIL "$work/$name.log"
    status=1
  elif [ "$want" = fail ] && { [ $got -ne 1 ] || ! grep -q "FAIL $message" "$work/$name.log"; }; then
    echo "test_floorplan_check: FAIL $name: the check did not report '$message'"
    cat "$work/$name.log"
    status=1
  else
    echo "test_floorplan_check: PASS $name"
  fi
}

# the layout as built passes
expect built pass "" "$good_def" "$good_chains"

# a staging macro turned round, its pins to the wrong column side
awk '!done && /fakeram7_64x256/ && / \) N / { sub(/ \) N /, " ) FN "); done = 1 } { print }' \
  "$good_def" > "$work/turned.def"
expect turned_macro fail "staging orientation" "$work/turned.def" "$good_chains"

# a cell moved 3 um out from a column B pin edge, inside the cleared strip
awk 'NR == FNR {
       if (x == "" && /fakeram7_64x256/ && / \) FN /) {
         match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
         split(substr($0, RSTART + 2, RLENGTH - 4), at, " ")
         x = at[1] + 36250; y = at[2] + 10000
       }
       next
     }
     !done && / \+ PLACED \( / && !/TAPCELL/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x " " y " )"); done = 1 }
     { print }' "$good_def" "$good_def" > "$work/crowded.def"
expect crowded_pin_edge fail "keep-outs" "$work/crowded.def" "$good_chains"

# the shortest chain one flop shorter, which leaves a scan flop off the chains
awk 'NR == FNR { if ($4 == "flop") count[$1]++; next }
     FNR == 1 { for (c in count) if (shortest == "" || count[c] < count[shortest]) shortest = c }
     $1 == shortest && $4 == "flop" { last = FNR }
     { line[FNR] = $0 }
     END { for (i = 1; i <= FNR; i++) if (i != last) print line[i] }' \
  "$good_chains" "$good_chains" > "$work/short.txt"
expect short_chain fail "chain cover" "$good_def" "$work/short.txt"

# an L2 pin moved onto the north edge
awk 'BEGIN { done = 0 }
     /^ *- l2_wr_valid / { inpin = 1 }
     inpin && /PLACED|FIXED/ && !done { sub(/\( [0-9-]+ [0-9-]+ \) [A-Z]+/, "( 100000 315630 ) S"); done = 1; inpin = 0 }
     { print }' "$good_def" > "$work/moved.def"
expect moved_pin fail "pin sides" "$work/moved.def" "$good_chains"

exit $status
