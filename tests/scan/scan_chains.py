import argparse
import re
import sys
from collections import defaultdict

CHAINS = 4
SCAN_FLOP = re.compile(r"sg13g2_sdfr\w*")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq\w*")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


def is_input(master, pin):
    if pin in ("Q", "X", "Y", "p2c", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
        return False
    return not (master.startswith("sg13g2_IOPad") and pin == "pad")


class Netlist:
    def __init__(self, path):
        self.instances = read_netlist(path)
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_input(master, pin):
                    self.loads[net].append((name, master, pin))

    def output_net(self, name):
        master, pins = self.instances[name]
        for pin in ("Q", "p2c", "X", "Y"):
            if pin in pins:
                return pins[pin]
        return None

    def scan_sinks(self, net):
        """Scan cells fed by a net, followed through buffers and inverters, with their polarity."""
        sinks = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, master, pin in self.loads[net]:
                if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                    sinks.append((name, inverted))
                elif LOCKUP_LATCH.fullmatch(master) and pin == "D":
                    sinks.append((name, inverted))
                elif master == "sg13g2_and2_1" and pin == "A" and re.fullmatch(r"g_scan_out\[\d+\]\.u_gate", name):
                    sinks.append((name, inverted))
                elif BUFFER.fullmatch(master) and pin == "A":
                    pending.append((self.output_net(name), inverted))
                elif INVERTER.fullmatch(master) and pin == "A":
                    pending.append((self.output_net(name), inverted ^ 1))
        return sinks

    def trace(self, chain):
        """Walk one chain from its scan_in pad, returning (flops, latches, inverted, error).

        latches maps each lockup latch to the number of flops ahead of it."""
        flops = []
        latches = {}
        inverted = 0
        current = f"g_scan_in[{chain}].u_pad"
        if current not in self.instances:
            return flops, latches, inverted, f"no pad {current}"
        while True:
            sinks = self.scan_sinks(self.output_net(current))
            if len(sinks) != 1:
                found = ", ".join(name for name, _ in sinks) or "no scan cell"
                return flops, latches, inverted, f"{current} (after {len(flops)} flops) feeds {found}"
            current, polarity = sinks[0]
            inverted ^= polarity
            master = self.instances[current][0]
            if master == "sg13g2_and2_1":
                if current != f"g_scan_out[{chain}].u_gate":
                    return flops, latches, inverted, f"chain ends at {current}"
                return flops, latches, inverted, None
            if current in flops or current in latches:
                return flops, latches, inverted, f"loop at {current}"
            if SCAN_FLOP.fullmatch(master):
                flops.append(current)
            else:
                latches[current] = len(flops)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="simulator arguments with the chain lengths")
    parser.add_argument("--list", help="chain members in scan order")
    parser.add_argument("--member", action="append", default=[],
                        help="a flop that must be on a chain, reported with its chain and position")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    # Spare flops (spare_*) are kept off the chains until a metal-only ECO uses them
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if SCAN_FLOP.fullmatch(master) and not name.startswith("spare_")}
    spare_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if SCAN_FLOP.fullmatch(master) and name.startswith("spare_"))
    plusargs = []
    members = []
    chained = set()
    chain_flops = {}
    failed = 0

    # CHAINS
    for chain in range(CHAINS):
        flops, latches, inverted, error = netlist.trace(chain)
        chained.update(flops)
        chain_flops[chain] = flops
        order = list(flops)
        for latch, position in reversed(list(latches.items())):
            order.insert(position, latch)
        members += [f"{chain} {name}" for name in order]
        for number, (latch, position) in enumerate(latches.items(), 1):
            after = flops[position - 1] if position > 0 else f"g_scan_in[{chain}].u_pad"
            print(f"chain {chain} lockup latch {number}: {latch} after flop {position} ({after})")
        if error:
            print(f"FAIL trace_chain{chain}: broken at {error}")
            failed += 1
            continue
        plusargs += [f"+length{chain}={len(flops)}", f"+inverted{chain}={inverted}"]
        print(f"PASS trace_chain{chain}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{'inverting' if inverted else 'non-inverting'}")

    # NAMED MEMBERS
    for name in arguments.member:
        rule = "member_" + name.rsplit(".", 1)[-1].split("$", 1)[0]
        found = [(chain, flops.index(name) + 1) for chain, flops in chain_flops.items() if name in flops]
        if found:
            chain, position = found[0]
            print(f"PASS {rule}: {name} is flop {position} of {len(chain_flops[chain])} on chain {chain}")
        else:
            print(f"FAIL {rule}: {name} is on no chain")
            failed += 1

    # COVERAGE
    missing = sorted(scan_flops - chained)
    if missing:
        print(f"FAIL chain_coverage: {len(missing)} of {len(scan_flops)} scan flops on no chain, first {missing[0]}")
        failed += 1
    else:
        print(f"PASS chain_coverage: all {len(scan_flops)} scan flops on a chain")
    stitched_spares = sorted(chained.intersection(spare_flops))
    if stitched_spares:
        print(f"FAIL spare_flops: {len(stitched_spares)} spare flops on a chain, first {stitched_spares[0]}")
        failed += 1
    else:
        print(f"PASS spare_flops: {len(spare_flops)} spare flops off the chains")

    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("\n".join(members) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
