#!/usr/bin/env python3
# ============================================================================
# mutate.py : one mutation into a renamed copy of a module
# ============================================================================

# Usage: mutate.py SOURCE LINE OLD NEW TARGET
# Replaces OLD by NEW on LINE of SOURCE, which must hold OLD exactly once,
# and renames the module to NAME_mutant so that the original and the copy
# can be read together.

import re
import sys


def main(source, line, old, new, target):
    lines = open(source).read().split("\n")
    index = int(line) - 1
    if lines[index].count(old) != 1:
        sys.exit(f"MUTATE FAIL line {line} of {source} holds '{old}' {lines[index].count(old)} times")
    lines[index] = lines[index].replace(old, new)
    text = "\n".join(lines)
    (module,) = re.findall(r"^module\s+(\w+)", text, re.M)
    text = re.sub(rf"^module\s+{module}\b", f"module {module}_mutant", text, flags=re.M)
    open(target, "w").write(text)
    print(f"MUTATE {source}:{line}: '{old}' -> '{new}' in {module}_mutant")


if __name__ == "__main__":
    main(*sys.argv[1:])
