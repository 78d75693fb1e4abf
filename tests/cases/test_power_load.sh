#!/bin/sh
# ======================================================================
# test_power_load.sh    One load of make test-power
# ======================================================================

# Step, then a window and its pattern (capture_7, shift_2, bist) or a
# power run (workload_run, bist_run)
step=$1
name=$2
stem=$TEST_POWER_BUILD/$name
window=${name%%_*}
pattern=1
case $name in
    *_run) ;;
    *_*) pattern=${name##*_} ;;
esac

power_step="timeout $TEST_POWER_TIMEOUT openroad -exit -no_splash -threads 1 tests/cases/test_power.tcl"

case $step in

# ----------------------------------------------------------------------
# Window on the final netlist, then its pin activity
# ----------------------------------------------------------------------

simulate)
    rm -f "$stem.vcd" "$stem.log" "$stem.activity.tcl"
    timeout "$TEST_POWER_TIMEOUT" vvp -n "$TEST_POWER_BUILD/test_power.vvp" +chains="$TEST_POWER_CHAINS" \
        +window="$window" +pattern="$pattern" +dump="$stem.vcd" > "$stem.log" 2>&1
    status=$?
    grep -H '^WINDOW\|BENCH' "$stem.log"
    test $status = 0 || exit 1
    awk -f tests/cases/test_power_activity.awk "$stem.vcd" > "$stem.activity.tcl"
    ;;

# ----------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------
# The drop step runs even when the instances step failed, and writes
# that failure into the result for the table.

power)
    rm -f "$stem.txt" "$stem.instances.tsv" "$stem.instances.txt" "$stem.bound.tsv"
    export TEST_POWER_LOAD=$name TEST_POWER_RESULT=$stem.txt
    case $name in
        workload_run)
            TEST_POWER_STEP=drop TEST_POWER_LOAD=run:workload TEST_POWER_RUN_DIR=$TEST_POWER_WORKLOAD \
                $power_step > "$stem.drop.log" 2>&1
            ;;
        bist_run)
            TEST_POWER_STEP=drop TEST_POWER_LOAD=run:bist TEST_POWER_RUN_DIR=$TEST_POWER_BIST \
                $power_step > "$stem.drop.log" 2>&1
            ;;
        *)
            unset TEST_POWER_BOUND
            test "$window" = capture && export TEST_POWER_BOUND=$stem.bound.tsv
            TEST_POWER_STEP=instances TEST_POWER_ACTIVITY=$stem.activity.tcl \
                TEST_POWER_INSTANCES=$stem.instances.tsv TEST_POWER_RESULT=$stem.instances.txt \
                $power_step > "$stem.instances.log" 2>&1
            status=$?
            TEST_POWER_STEP=drop TEST_POWER_INSTANCES=$stem.instances.tsv TEST_POWER_SIM_LOG=$stem.log \
                $power_step > "$stem.drop.log" 2>&1 && test $status = 0
            ;;
    esac
    status=$?
    if test -f "$stem.txt"; then
        echo "$name: $(grep -c '^FAIL' "$stem.txt") failures"
    else
        echo "$name: no result"
    fi
    exit $status
    ;;

*)
    echo "test_power_load.sh: unknown step $step"
    exit 1
    ;;
esac
