import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^D[HL]Lx")
PROBE = 64


# the spare flops of the base layers stand outside every chain, with their clocks tied low
SPARE = re.compile(r"^spare_\d+_")


def count_cells(path):
    with open(path) as handle:
        instances = INSTANCE.findall(handle.read())
    masters = [master for master, name in instances if not SPARE.match(name)]
    spares = sum(1 for master, name in instances if SPARE.match(name) and PLAIN_FLOP.match(master))
    scan = sum(1 for master in masters if SCAN_FLOP.match(master))
    plain = sum(1 for master in masters if PLAIN_FLOP.match(master))
    latches = sum(1 for master in masters if LATCH.match(master))
    return scan, plain, latches, spares


def read_trace(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
                raise ValueError(f"malformed trace line: {line.strip()}")
            for chain in range(chains):
                # the bus is printed with bit 0 last
                inputs[chain].append(fields[0][chains - 1 - chain])
                outputs[chain].append(fields[1][chains - 1 - chain])
    return inputs, outputs


# scan_out in cycle t carries scan_in of cycle t - delay, inverted or not, once the chain has filled.
# The delay must leave at least one whole chain length of pattern to compare after the fill.
def find_delay(inputs, outputs):
    cycles = len(inputs)
    flipped = {"0": "1", "1": "0"}
    inverted = [flipped[bit] for bit in inputs]
    for delay in range((cycles - PROBE) // 2):
        for polarity, pattern in (("true", inputs), ("inverted", inverted)):
            if outputs[delay:delay + PROBE] != pattern[:PROBE]:
                continue
            if outputs[delay:] == pattern[:cycles - delay]:
                return delay, polarity
    return None, None


def describe(outputs):
    tail = outputs[len(outputs) // 2:]
    values = sorted(set(tail))
    if len(values) == 1:
        return f"constant {values[0]}"
    return "pattern not found"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.10)
    args = parser.parse_args()

    failures = []
    scan_flops, plain_flops, latches, spares = count_cells(args.netlist)
    print(f"netlist: {scan_flops} scan flops, {plain_flops} flops without scan, {latches} latches")
    print(f"spare flops outside the chains: {spares}")
    if scan_flops == 0:
        failures.append("no scan flops in the netlist")
    if plain_flops:
        failures.append(f"{plain_flops} flops are not scan flops")

    try:
        inputs, outputs = read_trace(args.trace, args.chains)
    except (OSError, ValueError) as error:
        print(error)
        print("SCAN FAIL")
        return 1
    cycles = len(inputs[0])
    print(f"trace: {cycles} shift cycles")

    lengths = []
    for chain in range(args.chains):
        delay, polarity = find_delay(inputs[chain], outputs[chain])
        if delay is None:
            print(f"chain {chain}: broken, {describe(outputs[chain])} at scan_out[{chain}]")
            failures.append(f"chain {chain} is broken")
            continue
        length = delay + 1
        lengths.append(length)
        print(f"chain {chain}: length {length}, {polarity}")

    if len(lengths) == args.chains:
        total = sum(lengths)
        print(f"total {total}, shortest {min(lengths)}, longest {max(lengths)}")
        if total != scan_flops:
            failures.append(f"the chains hold {total} flops, the netlist has {scan_flops} scan flops")
        if max(lengths) > (1.0 + args.balance) * min(lengths):
            failures.append(f"the longest chain exceeds the shortest by more than {args.balance:.0%}")

    for failure in failures:
        print(f"fail: {failure}")
    print("SCAN FAIL" if failures else "SCAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
