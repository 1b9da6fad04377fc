#!/usr/bin/env python3
# ============================================================================
# drop_reset.py : converted RTL copy with one register left unreset
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py <register> <converted RTL> <broken copy>")
    register, source, target = sys.argv[1:]
    text = open(source).read()

    # The converter writes each register with an asynchronous clear as
    #   always @(posedge clk, negedge rst)
    #     if (!rst) name <= value;
    #     else name <= next;
    name = re.escape(register)
    block = re.compile(
        r"always @\(posedge ([^,]+), negedge [^)]*\)\n"
        r"\s*if \(![^)]*\) \\?" + name + r" ?\s*<= [^;]*;\n"
        r"\s*else (\\?" + name + r" ?\s*<= [^;]*;)\n")
    text, count = block.subn(lambda match: "always @(posedge %s)\n    %s\n" % (match.group(1), match.group(2)), text)
    if count != 1:
        sys.exit("drop_reset: %d register blocks named %s in %s" % (count, register, source))
    open(target, "w").write(text)
    print("drop_reset: %s has no reset in %s" % (register, target))


if __name__ == "__main__":
    main()
