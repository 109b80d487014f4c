import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
BINARY = (b"0", b"1")


def read_header(dump, scope):
    """Bit names of the variables directly in scope, by identifier, and the time step in ns."""
    names = {}
    path = []
    step_ns = None
    text = ""
    for raw in dump:
        line = raw.decode()
        if line.startswith("$enddefinitions"):
            break
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$timescale":
            found = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", "".join(words[1:-1]))
            if not found:
                sys.exit(f"net_activity: time scale {' '.join(words[1:-1])} not understood")
            step_ns = int(found.group(1)) * UNITS[found.group(2)]
        elif words[0] == "$var" and path == scope:
            width = int(words[2])
            name = words[4].lstrip("\\")
            bits = [name]
            if width > 1:
                bus = re.match(r"\[(\d+):(\d+)\]$", words[5])
                if not bus:
                    sys.exit(f"net_activity: {name} has {width} bits and no range")
                msb, lsb = int(bus.group(1)), int(bus.group(2))
                order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                bits = [f"{name}[{bit}]" for bit in order]
            names.setdefault(words[3].encode(), []).append(bits)
    if step_ns is None:
        sys.exit("net_activity: the dump gives no time scale")
    return names, step_ns


def read_steps(dump):
    """Time and changes of each step of the dump body, the changes as undecoded text."""
    tail = b""
    while True:
        chunk = dump.read(1 << 26)
        text = tail + chunk
        if not chunk:
            break
        steps = text.split(b"\n#")
        tail = steps.pop()
        for step in steps:
            yield step
    if text.strip():
        yield text


def changes_of(body, widths):
    """(identifier, bit values) of each change in the text of one step, x for an unknown bit."""
    changes = []
    for line in body.split(b"\n"):
        first = line[:1]
        if first in BINARY:
            changes.append((line[1:].rstrip(), [first]))
        elif first in (b"x", b"z", b"X", b"Z"):
            changes.append((line[1:].rstrip(), [b"x"]))
        elif first in (b"b", b"B"):
            value, ident = line[1:].split()
            width = widths.get(ident, len(value))
            value = value.lower()
            value = (value[:1] if value[:1] in (b"x", b"z") else b"0") * (width - len(value)) + value
            changes.append((ident, [bit if bit in BINARY else b"x" for bit in (bytes([c]) for c in value)]))
    return changes


def activity(dump, names, begin, end):
    """Transitions and high time of each bit over the window from begin to end, in steps of the dump."""
    widths = {ident: len(variables[0]) for ident, variables in names.items()}
    start = {ident: [b"x"] * width for ident, width in widths.items()}

    # Most steps of a quiet window repeat the same clock edges, so each distinct step is parsed once and
    # only the times at which it occurs are kept.
    distinct = {}
    last = begin
    for step in read_steps(dump):
        head, _, body = step.lstrip(b"#").partition(b"\n")
        if not head.strip().isdigit():
            continue
        time = int(head)
        if time > end:
            break
        last = time
        if time <= begin:
            for ident, bits in changes_of(body, widths):
                if ident in start:
                    start[ident] = bits
            continue
        times = distinct.get(body)
        if times is None:
            times = distinct[body] = []
        times.append(time)
    if last < end:
        sys.exit(f"net_activity: the dump ends at step {last}, before the window ends at step {end}")

    # A change in the dump always gives a new value. A bit that stays 0 or 1 therefore toggles on each
    # change and is high between its changes to 1 and its changes to 0. Vectors and bits that are ever
    # unknown in the window are followed change by change.
    count = dict.fromkeys(start, 0)
    rise_sum = dict.fromkeys(start, 0)
    fall_sum = dict.fromkeys(start, 0)
    followed = {ident for ident, bits in start.items() if len(bits) > 1 or bits[0] not in BINARY}
    parsed = []
    for body, times in distinct.items():
        changes = [(ident, bits) for ident, bits in changes_of(body, widths) if ident in start]
        parsed.append((changes, times))
        for ident, bits in changes:
            if len(bits) > 1 or bits[0] not in BINARY:
                followed.add(ident)
    events = []
    for changes, times in parsed:
        total = sum(times)
        for ident, bits in changes:
            if ident in followed:
                events.extend((time, ident, bits) for time in times)
            else:
                count[ident] += len(times)
                if bits[0] == b"1":
                    rise_sum[ident] += total
                else:
                    fall_sum[ident] += total

    results = {}
    for ident in start:
        if ident in followed:
            continue
        first = start[ident][0]
        final = first if count[ident] % 2 == 0 else BINARY[first == b"0"]
        high = fall_sum[ident] - rise_sum[ident] + (end if final == b"1" else 0) - (begin if first == b"1" else 0)
        results[ident] = [(float(count[ident]), high)]

    events.sort(key=lambda event: event[0])
    state = {ident: [[bit, begin, 0, 0.0] for bit in start[ident]] for ident in followed}
    for time, ident, bits in events:
        for bit, value in zip(state[ident], bits):
            follow(bit, value, time)
    for ident, bits in state.items():
        for bit in bits:
            follow(bit, bit[0], end)
        results[ident] = [(bit[3], bit[2]) for bit in bits]
    return results


def follow(bit, value, time):
    """Moves one followed bit (value, time of last change, high time, transitions) to a value at a time."""
    if bit[0] == b"1":
        bit[2] += time - bit[1]
    if value != bit[0]:
        # a change to or from an unknown value counts as half a transition
        bit[3] += 1.0 if bit[0] in BINARY and value in BINARY else 0.5
    bit[0] = value
    bit[1] = time


def main():
    parser = argparse.ArgumentParser(description="activity of every net of one scope of a VCD dump over a window")
    parser.add_argument("dump", help="VCD file")
    parser.add_argument("--scope", required=True, help="scope whose own variables are the nets, such as idle_tb.dut")
    parser.add_argument("--begin-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--out", required=True, help="table of net, transitions per second and share of time high")
    args = parser.parse_args()

    with open(args.dump, "rb") as dump:
        names, step_ns = read_header(dump, args.scope.split("."))
        if not names:
            sys.exit(f"net_activity: no variable in scope {args.scope} of {args.dump}")
        begin = round(args.begin_ns / step_ns)
        end = round(args.end_ns / step_ns)
        if end <= begin:
            sys.exit("net_activity: the window ends before it starts")
        results = activity(dump, names, begin, end)

    seconds = (end - begin) * step_ns * 1e-9
    rows = []
    for ident, variables in names.items():
        for bits in variables:
            for name, (transitions, high) in zip(bits, results[ident]):
                rows.append((name, transitions / seconds, high / (end - begin)))
    with open(args.out, "w") as table:
        table.write("net\tdensity\tduty\n")
        for name, density, duty in sorted(rows):
            table.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    print(f"net_activity: {len(rows)} nets over {seconds * 1e9:.3f} ns from {args.dump}")


if __name__ == "__main__":
    main()
