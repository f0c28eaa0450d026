#!/bin/bash
# Hold readings of release 1.1's layout at FF, func mode, worst endpoints
#
# readings.sh OUT
# Reads this checkout's build/rtt_tile-eco (the layout of make signoff) in
# three ways, each listing its worst 3,000 endpoints or so at FF:
#   - checks/hold_margin.tcl, one corner, with the flow's SPEF (the hand-off
#     SPEF) and with sign-off's own extraction (build/signoff/rtt_tile/
#     parasitics/FF.spef of the same make signoff);
#   - the ECO's session (runs/rtt_tile-11/eco_session.tcl), both corners in
#     one session, parasitics first, as flow/eco.tcl reads them.
# Sign-off's own worst hold comes from its report.json.
set -u
here=$(realpath $(dirname $0)/../..)
out=$(realpath -m $1)
eco=$here/build/rtt_tile-eco/results
signoff_spef=$here/build/signoff/rtt_tile/parasitics/FF.spef
mkdir -p $out
test -f $signoff_spef || { echo "readings: no $signoff_spef"; exit 1; }

session() {
  local label=$1 spef=$2 mode=$3
  echo "readings: $label"
  CHECK_PROJECT=$here CHECK_DB=$eco/6_final.odb CHECK_SPEF=$spef CHECK_CORNER=FF CHECK_MODE=$mode \
    HOLD_OUT=$out/$label.tsv HOLD_WORST=3000 \
    openroad -no_init -no_splash -exit $here/checks/hold_margin.tcl > $out/$label.log 2>&1
}
session one_corner_flow_spef $eco/6_final.spef func &
session one_corner_signoff_spef $signoff_spef func &

echo "readings: ECO session, parasitics first"
make -j 1 --no-print-directory -C $FLOW_HOME \
  DESIGN_CONFIG=$here/flow/config.mk WORK_HOME=$out/orfs RESULTS_DIR=$eco LOG_DIR=$out/orfs REPORTS_DIR=$out/orfs \
  OBJECTS_DIR=$here/build/rtt_tile-eco/objects DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  run RUN_SCRIPT=$here/runs/rtt_tile-11/eco_session.tcl RUN_LOG_NAME_STEM=eco_session \
  SESSION_DB=6_final.odb SESSION_SDC=6_final.sdc ECO_SPEF=$eco/6_final.spef SESSION_ORDER=spef_first \
  SESSION_WORST=3000 SESSION_OUT=$out/eco_session.tsv > $out/eco_session.out 2>&1 &
wait
for f in one_corner_flow_spef one_corner_signoff_spef eco_session; do
  test -s $out/$f.tsv || { echo "readings: $f gave no list"; exit 1; }
done
python3 $here/runs/rtt_tile-11/hold_compare.py --count 100 \
  "hand-off SPEF, one corner"=$out/one_corner_flow_spef.tsv \
  "sign-off's extraction, one corner"=$out/one_corner_signoff_spef.tsv \
  "ECO session, both corners"=$out/eco_session.tsv > $out/hold_worst100.rst
echo "readings: done, $out/hold_worst100.rst"
