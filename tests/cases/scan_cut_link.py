#!/usr/bin/env python3
"""Copy a stitched netlist with chain 3 cut in its middle and one flop of chain 7 bypassed."""

import re
import sys

CUT_CHAIN = 3
BYPASS_CHAIN = 7


def read_chains(path):
    chains = {}
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            else:
                chains[current].append(words[0])
    return chains


def instance_span(text, name):
    """Start and end of an instance statement, whatever the escaping of its name."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"scan_cut_link: no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"scan_cut_link: {name} has no SCD connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    netlist, chains_file, output, expect_file = sys.argv[1:5]
    with open(netlist) as source:
        text = source.read()
    chains = read_chains(chains_file)

    # CUT
    # The middle flop of one chain takes a constant in place of its predecessor.
    cut_flops = chains[CUT_CHAIN]
    cut_name = cut_flops[len(cut_flops) // 2]
    start, end, _ = scan_input(text, cut_name)
    text = text[:start] + "1'b0" + text[end:]

    # BYPASS
    # A flop of another chain takes the scan input of the flop before it, so that the chain loses one flop.
    bypass_flops = chains[BYPASS_CHAIN]
    skipped = bypass_flops[len(bypass_flops) // 3]
    follower = bypass_flops[len(bypass_flops) // 3 + 1]
    _, _, source_net = scan_input(text, skipped)
    start, end, _ = scan_input(text, follower)
    text = text[:start] + source_net + text[end:]

    with open(output, "w") as target:
        target.write(text)
    with open(expect_file, "w") as expect:
        expect.write(f"chain {CUT_CHAIN}: MISS the pattern does not come out intact\n")
        expect.write(f"chain {BYPASS_CHAIN}: MISS {len(bypass_flops) - 1} flops, listed {len(bypass_flops)}\n")
        expect.write(f"SCAN FAIL: 2 of {len(chains)} chains\n")
    print(f"cut chain {CUT_CHAIN} before {cut_name}, bypassed {skipped} in chain {BYPASS_CHAIN}")


if __name__ == "__main__":
    main()
