# probe module that counts, for each register group, the window's cycles in which the group loads a new value
import argparse
import re
import sys

BENCH = "kobellite_dfu_tb"
INSTANCE = "dut"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groups", help="groups.tsv from the power breakdown")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    groups = []
    with open(arguments.groups) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("\t")
            if len(words) != 2 or not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*", words[0]):
                print("%s:%d: cannot parse %r" % (arguments.groups, number, line.rstrip("\n")), file=sys.stderr)
                return 1
            groups.append(words[0])
    if not groups:
        print("%s: no groups" % arguments.groups, file=sys.stderr)
        return 1

    lines = []
    lines.append("// written by scripts/power_probe.py from %s" % arguments.groups)
    lines.append("`timescale 1ns/1ps")
    lines.append("")
    lines.append("module power_load_probe (input wire clk);")
    lines.append("")
    lines.append("    real period_ns;")
    lines.append("    real from_ns;")
    lines.append("    real to_ns;")
    lines.append("    string counts_path;")
    lines.append("    real edge_ns;")
    lines.append("    bit counting;")
    lines.append("    longint unsigned cycles;")
    lines.append("    longint unsigned loads [0:%d];" % (len(groups) - 1))
    lines.append("    logic [1023:0] previous [0:%d];" % (len(groups) - 1))
    lines.append("")
    lines.append("    initial begin")
    lines.append("        if (!$value$plusargs(\"period_ns=%f\", period_ns)) period_ns = 1.0;")
    lines.append("        if (!$value$plusargs(\"power_from_ns=%f\", from_ns)) $fatal(1, \"power probe: no +power_from_ns\");")
    lines.append("        if (!$value$plusargs(\"power_to_ns=%f\", to_ns)) $fatal(1, \"power probe: no +power_to_ns\");")
    lines.append("        if (!$value$plusargs(\"power_counts=%s\", counts_path)) $fatal(1, \"power probe: no +power_counts\");")
    for group in groups:
        lines.append("        if ($bits(%s.%s.%s) > 1024) $fatal(1, \"power probe: %s is wider than 1024 bits\");" % (BENCH, INSTANCE, group, group))
    lines.append("        cycles = 0;")
    lines.append("        foreach (loads[index]) loads[index] = 0;")
    lines.append("    end")
    lines.append("")
    lines.append("    // sampled on the falling edge, after the rising edge's loads have settled")
    lines.append("    always @(negedge clk) begin")
    lines.append("        edge_ns = $realtime - period_ns / 2.0;")
    lines.append("        counting = edge_ns > from_ns && edge_ns <= to_ns;")
    lines.append("        if (counting) cycles = cycles + 1;")
    for index, group in enumerate(groups):
        reference = "%s.%s.%s" % (BENCH, INSTANCE, group)
        lines.append("        if (counting && 1024'($unsigned(%s)) != previous[%d]) loads[%d] = loads[%d] + 1;" % (reference, index, index, index))
        lines.append("        previous[%d] = 1024'($unsigned(%s));" % (index, reference))
    lines.append("    end")
    lines.append("")
    lines.append("    final begin")
    lines.append("        int file;")
    lines.append("        file = $fopen(counts_path, \"w\");")
    lines.append("        if (file == 0) $fatal(1, \"power probe: cannot write %s\", counts_path);")
    lines.append("        $fwrite(file, \"cycles %0d\\n\", cycles);")
    for index, group in enumerate(groups):
        lines.append("        $fwrite(file, \"group %s %%0d\\n\", loads[%d]);" % (group, index))
    lines.append("        $fclose(file);")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind %s power_load_probe power_probe (.clk(clk));" % BENCH)
    lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
