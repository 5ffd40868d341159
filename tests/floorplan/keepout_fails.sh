#!/bin/bash
set -u
database=${1:-build/fpn/3_2_place.odb}
work=build/floorplan-test
mkdir -p $work

FLOORPLAN_DB=$database BAD_DB=$work/macro_in_keepout.odb \
    openroad -exit -no_init tests/floorplan/macro_in_keepout.tcl > $work/macro_in_keepout.log 2>&1
if [ $? -ne 0 ]; then
    echo "FAIL keepout_fails: could not move the macro, see $work/macro_in_keepout.log"
    exit 1
fi

FLOORPLAN_DB=$work/macro_in_keepout.odb \
    openroad -exit -no_init scripts/check_floorplan.tcl > $work/check.log 2>&1
status=$?
grep '^FAIL keepout' $work/check.log
if [ $status -ne 0 ] && grep -q '^FAIL keepout:.*u_ob1' $work/check.log; then
    echo "PASS keepout_fails: the floorplan check rejects u_ob1 moved into the keep-out"
else
    echo "FAIL keepout_fails: the floorplan check exited $status without rejecting the keep-out"
    exit 1
fi
