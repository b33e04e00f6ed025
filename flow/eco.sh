#!/bin/sh
# One pass of the routed-database ECO: extraction, repair, and the detailed route of
# the nets that the repair changed. Usage: flow/eco.sh clock|setup|hold
set -eu
pass=$1
dir=${PD_DIR:-build/pd}
case $pass in
  clock) from=route to=eco_clock ;;
  setup) from=eco_clock to=eco_setup ;;
  hold) from=eco_setup to=eco ;;
  *) echo "unknown pass $pass"; exit 1 ;;
esac

ECO_DB=$from openroad -exit -no_init flow/eco_spef.tcl

# SLACK BEFORE THE ECO
# Every mode at both corners, one session each, as sign-off will see them.
if [ "$pass" = clock ]; then
  for corner in SS FF; do
    for mode in func shift; do
      REPORT_DB=$dir/route.odb REPORT_SPEF=$dir/route.spef REPORT_CORNER=$corner REPORT_MODE=$mode \
        REPORT_FILE=$dir/reports/timing_route_${mode}_$corner.txt \
        openroad -exit -no_init flow/timing_report.tcl > $dir/logs/timing_route_${mode}_$corner.log 2>&1 &
    done
  done
  wait
  for corner in SS FF; do
    for mode in func shift; do
      test -s $dir/reports/timing_route_${mode}_$corner.txt || {
        tail -20 $dir/logs/timing_route_${mode}_$corner.log; exit 1; }
    done
  done
fi

openroad -exit -no_init flow/eco_$pass.tcl
nets=$(cat $dir/eco_${pass}_nets.txt)
if [ "$nets" -eq 0 ]; then
  echo "the $pass repair changed no net"
  cp $dir/eco_${pass}_placed.odb $dir/$to.odb
else
  flow/eco_route.sh eco_${pass}_placed $to
fi
