#!/usr/bin/env bash
# one unit of the gated RTL against the same unit of the released RTL; with "bad" the candidate holds a
# change that is not equivalent, which must be refused
set -u
folder=$1
unit=$2
expect=${3:-equivalent}
jobs=$(realpath "$(dirname "$0")/equiv_release")
checkout=$(pwd)

work=$folder/$unit
[ "$expect" = bad ] && work=$folder/${unit}_bad
rm -rf "$work" && mkdir -p "$work/golden/rtl" "$work/candidate/rtl" "$work/in"

# sources, the candidate from its commit when one is given
for file in $RTL_FILES; do
    git show "$GOLDEN_COMMIT:$file" > "$work/golden/$file" || exit 5
    if [ -n "${CANDIDATE_COMMIT:-}" ]; then
        git show "$CANDIDATE_COMMIT:$file" > "$work/candidate/$file" || exit 5
    else
        cp "$file" "$work/candidate/$file" || exit 5
    fi
done

# edit a copy, and stop unless the pattern was found exactly as often as expected
edit() {
    local file=$1 count=$2 pattern=$3
    local found
    found=$(perl -0ne "\$n = () = m{$pattern}g; print \$n" "$file")
    if [ "$found" != "$count" ]; then
        echo "$unit: $file holds $found matches of the edit, not $count"
        exit 5
    fi
    perl -0pi -e "s{$pattern}{$4}g" "$file"
}

# The macro reads its data pins only in a write, so both collars show the macro the write data only then.
# The gated collar loads that register on writes alone, and is equal at the macro pins only under this rule.
mask_macro_data() {
    for side in golden candidate; do
        edit "$work/$side/rtl/dfu_mbist_collar.v" 3 '\.write_data\(pin_write_data\)' \
            '.write_data(pin_write_data & {BITS{pin_enable & pin_write}})'
    done
}

case $unit in
    dfu_mbist_collar|kobellite_dfu) mask_macro_data ;;
    # the collar inside is proved by its own job, so the line buffer takes the released one on both sides
    dfu_line_buffer) cp "$work/golden/rtl/dfu_mbist_collar.v" "$work/candidate/rtl/dfu_mbist_collar.v" ;;
esac

if [ "$expect" = bad ]; then
    case $unit in
        dfu_regport) edit "$work/candidate/rtl/dfu_regport.v" 1 '\.enable\(response_load\)' \
                         '.enable(response_load | !core_rst_n)' ;;
        *) echo "$unit: no change that is not equivalent is planted here"; exit 5 ;;
    esac
fi

# reference of the released unit, and the gated unit synthesized
library_options=$(for library in $CELL_LIBS $MACRO_LIBS; do echo "--lib $library"; done)
remove_scan=
[ "$unit" = kobellite_dfu ] && remove_scan="--remove-port scan_out"

cd "$work/golden" || exit 5
${GATESYN:-gatesyn} ref --top "$unit" $library_options --ignore-assertions $remove_scan \
    -o ../in/ref.v --findings ../in/ref.findings $RTL_FILES > ../reference.log 2>&1 \
    || { tail -5 ../reference.log; exit 5; }
cd "$work/candidate" || exit 5
${GATESYN:-gatesyn} "$jobs/synth_unit.tcl" "$unit" ../in/net.v ../in/stages > ../synthesis.log 2>&1 \
    || { tail -5 ../synthesis.log; exit 5; }
cd "$work" || exit 5

# a unit of the released RTL has no scan_en port, so the netlist holds it at 0 itself; the top loses
# its scan outputs, which the reference lacks
if [ "$unit" = kobellite_dfu ]; then
    edit in/net.v 1 ',\s*scan_out\);' ');'
    edit in/net.v 1 'output \[15:0\] scan_out;' 'wire [15:0] scan_out;'
elif grep -q '^  input scan_en;' in/net.v && ! grep -q 'input scan_en' in/ref.v; then
    edit in/net.v 1 '(module \w+\([^;]*?)\bscan_en,\s*' '$1'
    edit in/net.v 1 '\n  input scan_en;' "\n  wire scan_en;\n  assign scan_en = 1'b0;"
fi

# job: the claim of the unit, then inputs, libraries and budgets
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "liberty_files: [$(for library in $CELL_LIBS $MACRO_LIBS; do printf "'%s', " "$library"; done | sed 's/, $//')]"
    cat "$jobs/$unit.yaml"
    grep -q 'input scan_en' in/ref.v && echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    budget=300
    [ "$unit" = kobellite_dfu ] && budget=600
    echo "budget_wall_s: $budget"
    echo "threads: ${THREADS:-2}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

start=$(date +%s)
${EQCHECK:-eqcheck} --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h "Verdict:" run.log | tail -1 | sed 's/^.*Verdict: //' | cut -c1-110)
echo "$unit $expect $status $seconds" > result.txt
cd "$checkout" || exit 5

# exit 0 is equivalent, 1 a difference, and anything else no answer
if [ "$expect" = bad ]; then
    if [ $status -eq 1 ]; then
        echo "$unit, planted difference: refused (exit 1, ${seconds} s)"
        exit 0
    fi
    echo "$unit, planted difference: NOT REFUSED (exit $status, ${seconds} s: $verdict)"
    exit 1
fi
if [ $status -eq 0 ]; then
    echo "$unit: equivalent (exit 0, ${seconds} s)"
    exit 0
fi
echo "$unit: NOT PROVED (exit $status, ${seconds} s: $verdict)"
exit 1
