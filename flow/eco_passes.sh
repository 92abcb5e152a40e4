#!/bin/sh
# Runs the passes of the routed repair (flow/eco.tcl), each in a session of
# its own, and copies the last pass's database to eco.odb.
#
#   flow/eco_passes.sh STAGE_FOLDER OPENROAD_COMMAND...
#
# Passes 1 and 2 always run. After pass 2, a further pass runs while the
# extraction of the last one reads setup at SS under 0 ps, or hold at SS or
# FF under HOLD_FLOOR_PS, up to LAST_PASS passes. The floor leaves room for
# the flow's reference register of the port budgets, which is the register
# nearest the mean at both corners, where sign-off takes the one nearest the
# mean at its single corner: on port-trial-1 the two read the same hold
# endpoint 2.2 ps apart (-3.4 and -1.25 ps). A figure that is missing or not
# a number stops the stage. After the last pass the stage goes on, and
# sign-off judges what is left; reports/eco_passes.rpt lists each pass.
set -eu
HOLD_FLOOR_PS=5
FIRST_PASSES=2
LAST_PASS=4

stage=$1
shift
record=$stage/reports/eco_passes.rpt
mkdir -p "$stage/logs" "$stage/reports"
: > "$record"

figure() {
  value=$(awk -v key="$2" '$1 == key { print $2; found++ } END { exit found != 1 }' "$1") || {
    echo "eco_passes: no single $2 in $1" >&2
    exit 1
  }
  if ! printf '%s\n' "$value" | grep -Eqx -- '-?[0-9]+(\.[0-9]+)?'; then
    echo "eco_passes: $2 in $1 is '$value'" >&2
    exit 1
  fi
  echo "$value"
}

pass=1
while :; do
  log=$stage/logs/eco_$pass.log
  if ! ECO_PASS=$pass "$@" flow/eco.tcl > "$log" 2>&1; then
    tail -20 "$log"
    echo "eco_passes: pass $pass failed (see $log)" >&2
    exit 1
  fi
  if [ "$pass" -eq 1 ]; then
    figures=$stage/reports/eco_1_figures.rpt
  else
    figures=$stage/reports/eco_$pass/eco_${pass}_figures.rpt
  fi
  if [ ! -f "$figures" ]; then
    echo "eco_passes: pass $pass wrote no $figures" >&2
    exit 1
  fi
  setup=$(figure "$figures" setup_slack_ss_ps)
  hold_ss=$(figure "$figures" hold_slack_ss_ps)
  hold_ff=$(figure "$figures" hold_slack_ff_ps)
  short=$(awk -v s="$setup" -v a="$hold_ss" -v b="$hold_ff" -v f="$HOLD_FLOOR_PS" \
    'BEGIN { print (s < 0 || a < f || b < f) ? 1 : 0 }')
  echo "pass $pass setup_ss $setup hold_ss $hold_ss hold_ff $hold_ff short $short" >> "$record"
  if [ "$pass" -ge "$FIRST_PASSES" ] && [ "$short" -eq 0 ]; then
    break
  fi
  if [ "$pass" -ge "$LAST_PASS" ]; then
    echo "last pass $pass, still short of the floor: sign-off judges what is left" >> "$record"
    break
  fi
  pass=$((pass + 1))
done
echo "passes $pass" >> "$record"
cp "$stage/eco_$pass.odb" "$stage/eco.odb"
cat "$record"
