# APB mutant 106

import re
import sys
from pathlib import Path

MUTANT_BLOCK = """
  // Mutant 106: setup stuck at 1 in the logic of write_word
  always_ff @(posedge pclk) begin
    if (prst) begin
      write_word <= '0;
    end else if (1'b1) begin
      write_word <= paddr[11:2];
    end
  end
"""


def fail(message):
    print(f"ERROR: mutant 106 not generated: {message}")
    sys.exit(1)


def find_once(lines, pattern, start=0, stop=None):
    stop = len(lines) if stop is None else stop
    found = [index for index in range(start, stop) if re.fullmatch(pattern, lines[index])]
    if len(found) != 1:
        fail(f"expected exactly one line matching '{pattern}' in lines {start + 1} to {stop}, found {len(found)}")
    return found[0]


source = Path(sys.argv[1])
target = Path(sys.argv[2])
lines = source.read_text().split("\n")

# Check that write_word has exactly a reset and a setup assignment
assignments = [index for index, line in enumerate(lines) if re.match(r"\s*write_word\s*<=", line)]
if len(assignments) != 2:
    fail(f"expected two assignments to write_word in {source}, found {len(assignments)}")

# Locate the response block and its branches
setup_branch = find_once(lines, r"    end else if \(setup\) begin")
reset_branch = find_once(lines, r"    if \(prst\) begin", max(0, setup_branch - 10), setup_branch)
access_branch = find_once(lines, r"    end else if \(access_end\) begin", setup_branch)
block_end = find_once(lines, r"  end", access_branch, access_branch + 10)
reset_assignment = find_once(lines, r"      write_word <= '0;", reset_branch, setup_branch)
setup_assignment = find_once(lines, r"      write_word <= paddr\[11:2\];", setup_branch, access_branch)
module_line = find_once(lines, r"module kvpf_apb")

# Move write_word into its own block with setup tied high
lines[module_line] = "module kvpf_apb_mutant106"
lines.insert(block_end + 1, MUTANT_BLOCK.rstrip("\n"))
del lines[setup_assignment]
del lines[reset_assignment]

# Write the mutant
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n".join(lines))
print(f"Mutant 106 written to {target} (write_word update moved out of the setup branch at line {setup_branch + 1})")
