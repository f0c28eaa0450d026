#!/bin/bash
# The ECO of this checkout on another checkout's routed database
#
# eco_try.sh CHECKOUT WORK [MODE]
# Copies CHECKOUT's build/rtt_tile routed database into WORK, runs this
# checkout's flow/eco.tcl there with the final stage's SPEF (MODE swap unless
# given), and in swap mode times the result with make check-hold (the swaps
# keep every wire, so the same SPEF serves).
set -eu
base=$(realpath $1)
work=$(realpath -m $2)
mode=${3:-swap}
here=$(realpath $(dirname $0)/../..)
flow=$base/build/rtt_tile/results
mkdir -p $work/results $work/logs $work/reports $work/objects
cp $flow/5_route.odb $work/results/5_eco_in.odb
cp $flow/5_route.sdc $work/results/5_eco_in.sdc
cp $flow/1_2_yosys.v $flow/1_2_yosys.sdc $work/results/

echo "eco try: flow/eco.tcl"
make -j 1 --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$here/flow/config.mk \
  WORK_HOME=$work RESULTS_DIR=$work/results LOG_DIR=$work/logs REPORTS_DIR=$work/reports OBJECTS_DIR=$work/objects \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  run RUN_SCRIPT=$here/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_1 \
  ECO_SPEF=$flow/6_final.spef ECO_RETRY_PINS= ECO_MODE=$mode ECO_PORT_TARGET=25 ECO_SETUP_KEEP=10 ECO_SLEW_TARGET=240 \
  > $work/eco.out 2>&1
grep -E "^eco" $work/logs/5_4_eco_1.log

[ $mode = swap ] || exit 0
echo "eco try: make check-hold"
cd $here
make --no-print-directory check-hold HOLD_DB=$work/results/5_route.odb HOLD_SPEF=$flow/6_final.spef \
  CHECKS_WORK=$work/checks || true
