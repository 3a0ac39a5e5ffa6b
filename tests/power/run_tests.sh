#!/bin/sh
# the power breakdown on copies of a sign-off run with one input spoiled, each of which must stop it, then on the run itself
# usage: run_tests.sh RUN_FOLDER OUT_FOLDER ARGUMENTS...  (OUT_FOLDER holds the probe's counts.txt and sim.log)
run=$1
out=$2
shift 2
work=$out/tests
rm -rf "$work"
status=0

# a copy of the run folder whose files link to the real ones, but for the one named
copy_run() {
    mkdir -p "$work/$1/run/power" "$work/$1/run/activity" "$work/$1/run/layout"
    for file in report.json power/instances.tsv power/mode.sdc activity/activity.tcl activity/run.log activity/run.log.cmd layout/final.def; do
        ln -s "$(realpath "$run/$file")" "$work/$1/run/$file"
    done
}

expect() {
    name=$1
    wanted=$2
    shift 2
    python3 scripts/power_breakdown.py "$@" > "$work/$name.log" 2>&1
    result=$?
    if [ "$wanted" = fail ] && [ $result -eq 1 ] && grep -q "^power breakdown: " "$work/$name.log"; then
        echo "PASS $name: $(tail -1 "$work/$name.log")"
    elif [ "$wanted" = pass ] && [ $result -eq 0 ]; then
        echo "PASS $name: $(tail -1 "$work/$name.log")"
    else
        echo "FAIL $name: exit $result, expected to $wanted"
        tail -3 "$work/$name.log"
        status=1
    fi
}

# power table cut off in the middle of a line
copy_run truncated
rm "$work/truncated/run/power/instances.tsv"
size=$(wc -c < "$run/power/instances.tsv")
head -c $((size / 2)) "$run/power/instances.tsv" > "$work/truncated/run/power/instances.tsv"
expect truncated_instances fail "$work/truncated/run" --out "$work/truncated/out" --counts "$out/counts.txt" --sim-log "$out/sim.log" "$@"

# power table cut at a line end, so that every line it keeps still reads
copy_run lines
rm "$work/lines/run/power/instances.tsv"
lines=$(wc -l < "$run/power/instances.tsv")
head -n $((lines - 100)) "$run/power/instances.tsv" > "$work/lines/run/power/instances.tsv"
expect truncated_instances_at_line fail "$work/lines/run" --out "$work/lines/out" --counts "$out/counts.txt" --sim-log "$out/sim.log" "$@"

# one activity line with a single figure where two belong
copy_run activity
rm "$work/activity/run/activity/activity.tcl"
sed '1000s/{\([^ ]*\) [^}]*}/{\1}/' "$run/activity/activity.tcl" > "$work/activity/run/activity/activity.tcl"
sed -n 1000p "$work/activity/run/activity/activity.tcl"
expect unparsed_activity fail "$work/activity/run" --out "$work/activity/out" --counts "$out/counts.txt" --sim-log "$out/sim.log" "$@"

# load counts short of their last group
mkdir -p "$work/counts"
head -n -1 "$out/counts.txt" > "$work/counts/counts.txt"
expect short_counts fail "$run" --out "$work/counts/out" --counts "$work/counts/counts.txt" --sim-log "$out/sim.log" "$@"

# the run itself
expect real_run pass "$run" --out "$work/real/out" --counts "$out/counts.txt" --sim-log "$out/sim.log" "$@"

exit $status
