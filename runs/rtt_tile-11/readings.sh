#!/bin/bash
# Hold readings of one layout at FF, func mode
#
# readings.sh CHECKOUT WORK OUT
# CHECKOUT is a checkout of release 1.0 (commit 59882b2) whose build/ holds the
# layout, and WORK the flow folder in it to read (build/rtt_tile or
# build/rtt_tile-eco); this checkout's checks/ and runs/rtt_tile-11/ give the
# new readings.
set -u
base=$(realpath $1)
work=$2
out=$(realpath -m $3)
here=$(realpath $(dirname $0)/../..)
eco=$base/$work/results
mkdir -p $out

# Read sign-off's own extraction and slack
echo "readings: sign-off, parasitics and slack"
(cd $base && signoff run signoff/rtt_tile.toml --only parasitics,slack -j 4 \
  -D flow_work=$work --out $out/signoff > $out/signoff.log 2>&1)
signoff_spef=$(ls $out/signoff/parasitics/FF.spef)

# Time each corner alone, parasitics before constraints
session() {
  local label=$1 spef=$2 mode=$3
  echo "readings: $label"
  CHECK_PROJECT=$base CHECK_DB=$eco/6_final.odb CHECK_SPEF=$spef CHECK_CORNER=FF CHECK_MODE=$mode \
    HOLD_OUT=$out/$label.tsv HOLD_WORST=3000 \
    openroad -no_init -no_splash -exit $here/checks/hold_margin.tcl > $out/$label.log 2>&1
}
session one_corner_signoff_spef $signoff_spef func &
session one_corner_flow_spef $eco/6_final.spef func &
session one_corner_flow_spef_shift $eco/6_final.spef shift &

# Release 1.0's hold-margin script: constraints before parasitics
echo "readings: release 1.0 hold-margin script"
(HOLD_DB=$eco/6_final.odb HOLD_SPEF=$eco/6_final.spef HOLD_MODE=func HOLD_OUT=$out/release_script_func.tsv \
  openroad -no_init -no_splash -exit $base/runs/rtt_tile-8/hold_margin.tcl > $out/release_script_func.log 2>&1) &
(HOLD_DB=$eco/6_final.odb HOLD_SPEF=$eco/6_final.spef HOLD_MODE=shift HOLD_OUT=$out/release_script_shift.tsv \
  openroad -no_init -no_splash -exit $base/runs/rtt_tile-8/hold_margin.tcl > $out/release_script_shift.log 2>&1) &

# The ECO's session, both corners, in each order
eco_session() {
  local order=$1
  echo "readings: ECO session, $order"
  ORFS_CONFIG=$base/flow/config.mk make -j 1 --no-print-directory -C $FLOW_HOME \
    DESIGN_CONFIG=$base/flow/config.mk WORK_HOME=$out/orfs RESULTS_DIR=$eco LOG_DIR=$out/orfs REPORTS_DIR=$out/orfs \
    OBJECTS_DIR=$base/$work/objects DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
    run RUN_SCRIPT=$here/runs/rtt_tile-11/eco_session.tcl RUN_LOG_NAME_STEM=eco_session_$order \
    SESSION_DB=6_final.odb SESSION_SDC=6_final.sdc ECO_SPEF=$eco/6_final.spef SESSION_ORDER=$order \
    SESSION_WORST=3000 SESSION_OUT=$out/eco_session_$order.tsv > $out/eco_session_$order.out 2>&1
}
eco_session sdc_first &
eco_session spef_first &
wait
echo "readings: done"
