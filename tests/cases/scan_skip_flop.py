#!/usr/bin/env python3
"""Copy of a netlist with one scan chain link broken, for the scan shift selftest."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    netlist = trace_chains.Netlist(args.netlist)
    chains = trace_chains.trace(netlist)
    # The middle flop is bypassed, so the chain loses one flop and flips polarity.
    flops = chains[args.chain]["flops"]
    if len(flops) < 3:
        raise SystemExit(f"skip: chain {args.chain} has fewer than 3 flops")
    skipped = flops[len(flops) // 2]
    follower = flops[len(flops) // 2 + 1]
    feed = netlist.pins[skipped]["SI"]

    with open(args.netlist) as handle:
        text = handle.read()
    # An escaped name ends at white space, so it keeps a space after it.
    match = re.search(r"\s" + re.escape(follower) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"skip: {follower} not found in the netlist text")
    start = match.start()
    end = text.find(";", start)
    statement = text[start:end]
    feed_text = f"{feed} " if feed.startswith("\\") else feed
    edited, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({feed_text})", statement)
    if count != 1 or edited == statement:
        raise SystemExit(f"skip: SI of {follower} not rewritten")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    print(f"skip: chain {args.chain} now bypasses {skipped}, "
          f"{follower} takes {feed} on SI")
    return 0


if __name__ == "__main__":
    sys.exit(main())
