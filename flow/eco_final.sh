#!/bin/bash
# Windflower ECO: the last session, hold repair at fast after the slow session's trunk route
# Each antenna session routes the clock trunks again from scratch, which moves clock arrivals: in run 022 the
# slow session's trunk route, after the fast session's hold repair, left hold at fast 0.011 ns short. So the ECO
# ends with a hold repair at fast (flow/eco.tcl on eco/clock.odb, the result of the clock session, which follows
# the setup session). That session's incremental route can leave clock trunks open (7 of the 18 on run 023's
# routed layout), and so can an antenna round's route (2 more in the same test), so the result is extracted in a
# session of its own and checked for open nets (scripts/spef_open_nets.py); flow/eco_finish.tcl routes only the
# open nets again and repairs antennas, and the check runs again, up to 3 such passes. The stage fails if a net
# is still open after them.
# The Makefile leaves this session out unless ECO_FINAL=1: in its test on run 023's layout, with only the open
# trunks routed again in each pass, the open trunks went from 9 to 1 to 5 and the test was stopped.
# Run from the project's root: flow/eco_final.sh BUILD_DIR, with OPENROAD and PYTHON in the environment.
set -o pipefail
build=$1
openroad=${OPENROAD:-openroad -no_splash -exit}
python=${PYTHON:-python3}
timed() { local name=$1; shift; /usr/bin/time -f "$name: run time %e s" -- "$@"; }

EXTRACT_INPUT=eco/clock.odb EXTRACT_OUTPUT=eco/in_final \
    $openroad flow/extract.tcl 2>&1 | tee $build/logs/eco_extract_final.log || exit 1
FLOW_MODE=func FLOW_CORNER=fast ECO_INPUT=eco/clock.odb ECO_SPEF=eco/in_final ECO_STAGE=eco_final_in \
    ECO_OUTPUT=eco/final_routed.odb timed eco_func_final $openroad flow/eco.tcl 2>&1 \
    | tee $build/logs/eco_func_final.log || exit 1

current=eco/final_routed.odb
for pass in 1 2 3 4; do
    EXTRACT_INPUT=$current EXTRACT_OUTPUT=eco/final_check_$pass \
        $openroad flow/extract.tcl 2>&1 | tee $build/logs/eco_extract_final_check_$pass.log || exit 1
    open_list=$build/eco/final_check_${pass}_open.txt
    if ! $python scripts/spef_open_nets.py $build/eco/final_check_$pass.spef > $open_list; then
        cat $open_list
        echo "eco: the open-net check could not read $build/eco/final_check_$pass.spef"
        exit 1
    fi
    echo "eco: check $pass on $current: $(tail -1 $open_list)"
    if grep -q "^spef_open_nets: [0-9]* nets, 0 partial," $open_list; then
        cp $build/$current $build/eco/windflower.odb
        exit 0
    fi
    grep "^partial " $open_list
    if [ $pass -eq 4 ]; then
        echo "eco: nets are still open after 3 passes of routing them again"
        exit 1
    fi
    FLOW_MODE=func FLOW_CORNER=fast ECO_INPUT=$current ECO_OPEN=$open_list ECO_OUTPUT=eco/final_pass_$pass.odb \
        timed eco_finish_$pass $openroad flow/eco_finish.tcl 2>&1 | tee $build/logs/eco_finish_$pass.log || exit 1
    current=eco/final_pass_$pass.odb
done
