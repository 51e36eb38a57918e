#!/usr/bin/env python3
"""The spare hop's endpoint count must be right on a small table and fail on inputs it cannot read."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare_hop_endpoints.py")

HOP = """spare_hop: setup data endpoint u_a.q_reg/D, slack 0.200 ns with the sign-off command's timing, 0.310 ns on placement estimates
spare_hop: through spare_c03_nand2_1_4, 281 um from the register (spare distance 300 um)
spare_hop: the hop costs 0.800 ns on placement estimates, 0.600 ns with the return through spare_c03_buf_2_1
spare_hop: slack with the hop -0.600 ns, -0.400 ns with the buffered return (target +0.15 ns)
"""

# slacks of 0.2 to 1.2 ns: the hop keeps 0.95 ns on two endpoints, the buffered one 0.75 ns on three
TABLE = """clock\tclk\t8.696000
slack\tmax\tsetup\t0\t0.200000\tu_a.q_reg/D\tu_b.q_reg/CLK
slack\tmax\tsetup\t0\t0.700000\tu_c.q_reg/D\tu_b.q_reg/CLK
slack\tmax\tsetup\t0\t0.900000\tu_d.q_reg/D\tu_b.q_reg/CLK
slack\tmax\toutput setup\t0\t1.000000\tstat_ready\tu_e.q_reg/CLK
slack\tmax\trecovery\t0\t5.000000\tu_a.q_reg/RESET_B\tu_f.q_reg/Q
slack\tmin\thold\t0\t0.100000\tu_a.q_reg/D\tu_b.q_reg/CLK
slack\tmax\tsetup\t0\t1.200000\tu_g.q_reg/D\tu_b.q_reg/CLK
"""


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    hop = write(args.work, "spare_hop.rpt", HOP)
    table = write(args.work, "sta.tsv", TABLE)
    cases = [
        ("good inputs", hop, table, 0, [r"^the hop costs 0\.800 ns: 2 of 5 endpoints",
                                        r"^the hop with the buffered return costs 0\.600 ns: 3 of 5 endpoints"]),
        ("a hop report without its cost", write(args.work, "no_cost.rpt", HOP.replace("the hop costs", "the hop took")),
         table, 1, [r"no endpoint or no cost"]),
        ("a table without setup rows", hop,
         write(args.work, "no_setup.tsv", "\n".join(line for line in TABLE.splitlines() if "setup\t" not in line)),
         1, [r"no setup slack"]),
        ("a table that is not there", hop, os.path.join(args.work, "no_such_table.tsv"), 1, [r"cannot read"]),
    ]
    failed = 0
    for name, hop_path, table_path, wanted, patterns in cases:
        result = subprocess.run([sys.executable, CHECK, "--hop", hop_path, "--timing", table_path, "--margin", "0.15"],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        good = result.returncode == wanted and all(re.search(pattern, output, re.M) for pattern in patterns)
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name}: exit {result.returncode}")
        if not good:
            print(output)
    print(f"test_spare_hop_endpoints: {len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
