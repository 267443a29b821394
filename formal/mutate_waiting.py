#!/usr/bin/env python3
# Coefficient store with the waiting flag held at 0

import pathlib
import sys

FLAG_NEXT = "access_waiting <= access_pending & access_blocked;"
FLAG_HELD = "access_waiting <= 1'b0;"
MODULE = "module enid_coef_store ("
MUTANT_MODULE = "module enid_coef_store_waiting0 ("


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate_waiting.py RTL_FILE OUTPUT_FILE")
    source = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    text = source.read_text()

    # refuse anything but one flag assignment and one module header
    for pattern in (FLAG_NEXT, MODULE):
        count = text.count(pattern)
        if count != 1:
            sys.exit(f"mutate_waiting: FAIL, '{pattern}' found {count} times in {source}, expected once")

    mutant = text.replace(FLAG_NEXT, FLAG_HELD).replace(MODULE, MUTANT_MODULE)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(mutant)
    line = text[:text.index(FLAG_NEXT)].count("\n") + 1
    print(f"mutate_waiting: {source} line {line} now reads '{FLAG_HELD}', module enid_coef_store_waiting0 in {output}")


if __name__ == "__main__":
    main()
