#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one broken scan link
# ============================================================================

import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("invert", "skip"):
        sys.exit("usage: break_chain.py invert|skip <netlist> <broken copy>")
    mode, source, target = sys.argv[1:]
    text = open(source).read()

    # scan flip-flops and their chain nets
    flops = []
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "SCD" in pins and "Q" in pins:
            flops.append((match, pins))
    by_output = {pins["Q"].strip(): (match, pins) for match, pins in flops}

    # links where one flip-flop's Q drives the next one's SCD directly
    links = [(match, pins) for match, pins in flops if pins["SCD"].strip() in by_output]
    if not links:
        sys.exit("break_chain: no direct scan link found in " + source)
    links.sort(key=lambda link: link[0].group(2))
    match, pins = links[len(links) // 2]
    name = match.group(2).strip()
    link_net = pins["SCD"]
    skipped_match, skipped_pins = by_output[link_net.strip()]

    if mode == "invert":
        new_net = "scan_fault_inverted"
        declaration = " wire %s;\n" % new_net
        extra = " sg13g2_inv_1 scan_fault_inverter (.A(%s), .Y(%s));\n" % (link_net, new_net)
        note = "inverted the link into %s" % name
    else:
        new_net = skipped_pins["SCD"]
        declaration = ""
        extra = ""
        note = "%s now skips %s" % (name, skipped_match.group(2).strip())

    # rewire the SCD pin of the chosen flip-flop only
    instance = match.group(0)
    rewired = instance.replace(".SCD(%s)" % link_net, ".SCD(%s)" % new_net, 1)
    if rewired == instance:
        sys.exit("break_chain: could not rewire " + name)
    text = text[:match.start()] + rewired + text[match.end():]

    # the new net is declared ahead of its first use
    first_wire = text.find("\n wire ") + 1
    if first_wire == 0:
        sys.exit("break_chain: no wire declaration in " + source)
    text = text[:first_wire] + declaration + text[first_wire:]
    end = text.rfind("endmodule")
    text = text[:end] + extra + text[end:]
    open(target, "w").write(text)
    print("break_chain: " + note)


if __name__ == "__main__":
    main()
