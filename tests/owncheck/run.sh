#!/bin/sh
# Own checks on bad inputs

set -u
chains=${SCAN_CHAINS:-build/flow/scan_chains.txt}
placed=${PLACED_DB:-build/flow/5_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Run a check and expect it to exit non-zero with the given FAIL message.
expect_fail() {
  name=$1 message=$2
  shift 2
  echo "test_owncheck: $name"
  "$@" > "$work/$name.log" 2>&1
  got=$?
  if [ $got -ne 0 ] && grep -q "FAIL $message" "$work/$name.log"; then
    echo "test_owncheck: PASS $name: $(grep -m 1 "FAIL $message" "$work/$name.log")"
  else
    echo "test_owncheck: FAIL $name: exit $got without 'FAIL $message'"
    tail -20 "$work/$name.log"
    status=1
  fi
}

# limits tightened below the layout's figures
expect_fail slvt_limit "SLVT is" make --no-print-directory check-slvt SLVT_LIMIT_PCT=5
expect_fail insertion_limit "insertion delay" make --no-print-directory check-insertion INSERTION_LIMIT_PS=100

# a placed database, before the clock tree
expect_fail insertion_before_tree "the clk port drives" make --no-print-directory check-insertion OWNCHECK_DB="$placed"

# a database that is not there
expect_fail slvt_no_database "no database" make --no-print-directory check-slvt OWNCHECK_DB="$work/none.odb"
expect_fail insertion_no_database "no database" make --no-print-directory check-insertion OWNCHECK_DB="$work/none.odb"

# chain 0 one flop shorter in the chain file than in the netlist
awk '!dropped && $1 == 0 && $4 == "flop" { dropped = 1; next } { print }' "$chains" > "$work/short_chain.txt"
expect_fail scan_short_chain "1 of 16 chains did not pass the pattern through: 0" make --no-print-directory check-scan-shift SCAN_CHAINS="$work/short_chain.txt"

# a chain file with chain 15 cut off
awk '$1 != 15' "$chains" > "$work/no_chain.txt"
expect_fail scan_missing_chain "$work/no_chain.txt holds chains" make --no-print-directory check-scan-shift SCAN_CHAINS="$work/no_chain.txt"

# Tie one gate's enable high and inject that gate alone. Its ENA stuck at 1
# and its SE stuck at 0 then change nothing. Two streams make the retry on
# the other stream run too.
gate='u_decomp.gen_job[0].u_job_gate.u_icg'
expect_fail capture_tied_enable "2 enable faults undetected and not pending, the first u_decomp.gen_job.0..u_job_gate.u_icg ENA sa1" \
  make --no-print-directory check-scan-capture CAPTURE_SAMPLES=64 CAPTURE_JOBS=2 \
  CAPTURE_OPTIONS="--instances 'gen_job.0..u_job_gate' --tie '$gate'"

# no database for the capture check
expect_fail capture_no_database "no database" make --no-print-directory check-scan-capture OWNCHECK_DB="$work/none.odb"

# Run the four-state reset run on a copy of the RTL in which one sed script
# takes out a reset term.
four_state_mutant() {
  name=$1 file=$2 script=$3 message=$4
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  sed "$script" "rtl/$file" > "$work/$name/rtl/$file"
  if cmp -s "rtl/$file" "$work/$name/rtl/$file"; then
    echo "test_owncheck: FAIL $name: the script left rtl/$file unchanged"
    status=1
    return
  fi
  design="$work/$name/rtl/ztm_pkg.sv"
  for source in "$work/$name"/rtl/*.sv; do
    [ "$source" = "$work/$name/rtl/ztm_pkg.sv" ] || design="$design $source"
  done
  expect_fail "$name" "$message" make --no-print-directory bench-four-state \
    BENCH_DESIGN="$design" BENCH_BUILD="$work/$name/bench"
}

# rop_rsp_valid without its synchronous reset
four_state_mutant four_state_response_valid ztm_response.sv "s/rop_rsp_valid <= 1'b0;//" \
  "cycle 2: valid output high in reset (rop_rsp x"

# reg_ack without its synchronous reset
four_state_mutant four_state_register_ack ztm_clear_values.sv "s/reg_ack <= 1'b0;//" \
  "cycle [0-9]*: reg_ack x in register-port reset"

# the MBIST start level without its trst_n reset
four_state_mutant four_state_start_level ztm_tap.sv "/u_start_flop/,/QN/ s/(trst_n)/(1'b1)/" \
  "cycle [0-9]*: tdo unknown after a TAP reset"

if [ $status -eq 0 ]; then
  echo "test_owncheck: PASS every check failed on its bad input"
else
  echo "test_owncheck: FAIL some check did not fail as it should"
fi
exit $status
