#!/usr/bin/env python3
# ============================================================================
# chain_table.py -- chain listing against the netlist, bench settings
# ============================================================================

import pathlib
import re
import sys

CHAINS = 16


def main():
    listing_path, netlist_path, output = sys.argv[1:4]

    chains = {}
    left_out = []
    for line in pathlib.Path(listing_path).read_text().splitlines():
        if line.startswith("# left out:"):
            left_out.append(line.split(":", 1)[1].strip())
        if not line.strip() or line.startswith("#"):
            continue
        chain, order, parity, name = line.split()
        chains.setdefault(int(chain), []).append((int(order), int(parity), name))

    # Scan flops of the netlist, with escaped names unescaped as odb writes them
    netlist = pathlib.Path(netlist_path).read_text()
    flops = set()
    for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", netlist, re.MULTILINE):
        flops.add(match.group(1).lstrip("\\"))

    failures = 0
    listed = set()
    for chain in sorted(chains):
        for order, parity, name in chains[chain]:
            listed.add(name.replace("\\", ""))

    if sorted(chains) == list(range(CHAINS)):
        print(f"pass  listing holds chains 0 to {CHAINS - 1}")
    else:
        print(f"FAIL  listing holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        failures += 1

    unlisted = flops - listed - {name.replace("\\", "") for name in left_out}
    unknown = listed - flops
    if unlisted or unknown:
        print(f"FAIL  {len(unlisted)} scan flops of the netlist not in a chain, {len(unknown)} listed flops not in the netlist")
        for name in sorted(unlisted)[:5] + sorted(unknown)[:5]:
            print(f"      {name}")
        failures += 1
    else:
        print(f"pass  every scan flop of the netlist is listed: {len(listed)} in chains, {len(left_out)} left out")

    lines = []
    longest = 0
    for chain in range(CHAINS):
        entries = sorted(chains.get(chain, []))
        length = len(entries)
        parity = entries[-1][1] if entries else 0
        orders_ok = [order for order, _, _ in entries] == list(range(length))
        parities_ok = all(p == (order + 1) % 2 for order, p, _ in entries)
        if not (orders_ok and parities_ok):
            print(f"FAIL  chain {chain}: listing orders or parities out of sequence")
            failures += 1
        lines.append(f"    listed_length[{chain}] = {length};")
        lines.append(f"    listed_parity[{chain}] = {parity};")
        longest = max(longest, length)

    lines.append(f"    longest_listed = {longest};")
    pathlib.Path(output).write_text("initial begin\n" + "\n".join(lines) + "\nend\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
