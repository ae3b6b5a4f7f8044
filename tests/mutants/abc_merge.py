#!/usr/bin/env python3
"""ABC for the mutant proofs: merge the registers that stay equal under the assumptions first."""

import os
import sys

abc = os.environ.get("MUTANT_PROOF_ABC", "yosys-abc")
arguments = sys.argv[1:]
if "-c" in arguments:
    script = arguments.index("-c") + 1
    arguments[script] = arguments[script].replace("fold; strash;", "scorr -c; fold; strash; dc2;", 1)
os.execvp(abc, [abc] + arguments)
