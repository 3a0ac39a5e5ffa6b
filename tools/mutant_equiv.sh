#!/usr/bin/env bash
# one surviving mutant: the synthesized mutant copy against the reference of the RTL copy, from reset;
# with "bad" the copy holds a change that is not equivalent, which must be refused
set -u
folder=$1
libraries=$2
expect=${3:-equivalent}
source "$folder/proof.env"

cd "$folder"
rm -rf check && mkdir -p check/in
gold_files=$(for file in $files; do echo "gold/$file"; done)
mutant_files=$(for file in $files; do echo "mutant/$file"; done)
library_options=$(for library in $libraries; do echo "--lib $library"; done)

${GATESYN:-gatesyn} ref --top "$top" $library_options --ignore-assertions -o check/in/ref.v $gold_files \
  > check/reference.log 2>&1 || { tail -5 check/reference.log; exit 5; }
${GATESYN:-gatesyn} --top "$top" $library_options --threads 2 --same-polarity -o check/in/net.v $mutant_files \
  > check/synthesis.log 2>&1 || { tail -5 check/synthesis.log; exit 5; }

{
    echo "input_paths: [in/ref.v, in/net.v]"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$(echo $libraries | sed 's/ /, /g')]"
    echo "coarse_cells: true"
    echo "mode: reset"
    echo "clock: clk"
    echo "reset: {$reset: 0}"
    echo "reset_cycles: 2"
    [ -n "$constants" ] && echo "constants: {$constants}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: 2"
    echo "budget_wall_s: 600"
} > check/job.yaml

cd check && ${EQCHECK:-eqcheck} --config job.yaml > run.log 2>&1
status=$?
verdict=$(grep -h "Verdict:" run.log | tail -1 | sed 's/^.*Verdict: //' | cut -c1-120)

# exit 0 is equivalent and 1 a difference; anything else is no answer
if [ "$expect" = bad ]; then
    if [ $status -eq 1 ]; then
        echo "mutant $number, non-equivalent change: refused, as it must be   [$folder]"
        exit 0
    fi
    echo "mutant $number, non-equivalent change: NOT REFUSED (exit $status: $verdict)   [$folder]"
    exit 1
fi
if [ $status -eq 0 ]; then
    echo "mutant $number, $title: equivalent (proved)   [$folder]"
    exit 0
fi
echo "mutant $number, $title: NOT PROVED (exit $status: $verdict)   [$folder]"
exit 1
