#!/usr/bin/env python3
"""Derive a metal-only ECO patch from the routed netlist and the resynthesized netlist.

Both netlists are cut at their registers, clock gates, macros and ports, which keep their names, and simulated
on the same random values there. Endpoints (register and clock-gate data pins, macro inputs and outputs) that
differ are rectified one point at a time: a pin or a whole net of the routed netlist is given a new function,
found as a constant, an existing net of the routed netlist or a net of the new netlist whose cone is rebuilt
from existing nets. The new cones are mapped by the mapper given with --map onto the spare cells' functions.
"""

import argparse
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# liberty


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {'pins': {}, 'sequential': bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
                    or 'clock_gating_integrated_cell' in body}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth and pin_index < len(body):
                    if body[pin_index] == '{':
                        depth += 1
                    elif body[pin_index] == '}':
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                clock = re.search(r'\bclock\s*:\s*"?true"?', pin_body)
                cell['pins'][pin.group(1)] = {
                    'direction': direction.group(1) if direction else 'internal',
                    'function': function.group(1) if function else None,
                    'clock': bool(clock),
                }
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[bus.end():])
                for pin, info in cell['pins'].items():
                    if pin.startswith(bus.group(1) + '[') and info['direction'] == 'internal' and direction:
                        info['direction'] = direction.group(1)
            cells.setdefault(name, cell)
    return cells


def compile_function(text):
    """Liberty function to a Python expression over the pin dictionary v and the all-ones mask m."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*+^&|]|[01]", text.replace(' ', '*'))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(m & ~{primary()})'
        if token == '(':
            inner = expression()
            take()
            result = inner
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'm'
        else:
            result = f'v[{token!r}]'
        while peek() == "'":
            take()
            result = f'(m & ~{result})'
        return result

    def term():
        result = primary()
        while peek() in ('*', '&') or (peek() not in (None, '+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {primary()})'
        return result

    def xor_term():
        result = term()
        while peek() == '^':
            take()
            result = f'({result} ^ {term()})'
        return result

    def expression():
        result = xor_term()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {xor_term()})'
        return result

    source = expression()
    if position != len(tokens):
        raise ValueError(f'function not parsed: {text}')
    return eval(f'lambda v, m: {source}')


# netlist


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){}\[\]:;,.=]")


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = []
    for token in TOKEN.findall(text):
        if token.startswith('\\'):
            token = token[1:].strip()
        tokens.append(token)
    return tokens


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        tokens = tokenize(Path(path).read_text())
        index = tokens.index('module')
        index = tokens.index(';', index) + 1
        while tokens[index] != 'endmodule':
            token = tokens[index]
            if token in ('input', 'output', 'inout', 'wire'):
                end = tokens.index(';', index)
                body = tokens[index + 1:end]
                width = None
                if body and body[0] == '[':
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ',':
                        continue
                    if width:
                        self.widths[name] = width
                    if token != 'wire':
                        self.ports[name] = token
                index = end + 1
            elif token == 'assign':
                end = tokens.index(';', index)
                target, source = tokens[index + 1], tokens[index + 3]
                if end != index + 4 or tokens[index + 2] != '=':
                    raise ValueError(f'{path}: only plain assign statements are handled')
                self.aliases[target] = source
                index = end + 1
            else:
                master = token
                name = tokens[index + 1]
                end = tokens.index(';', index)
                body = tokens[index + 3:end - 1]
                self.instances[name] = (master, self.connections(body))
                index = end + 1

    def expand(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    def connections(self, body):
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == '.':
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == '(':
                        depth += 1
                    elif body[end] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                nets = []
                for token in body[index + 3:end]:
                    if token in ('{', '}', ','):
                        continue
                    nets.extend(self.expand(token))
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f'{pin}[{bit}]'] = net
                index = end + 1
            else:
                index += 1
        return pins


def constant(net):
    if re.fullmatch(r"\d+'b[01]+", net):
        return int(net[-1])
    return None


class Model:
    """Combinational view of a netlist between its cut points."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = {}
        self.cut_outputs = {}
        self.endpoints = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f'no Liberty cell {master} for {name}')
            sequential = cell['sequential'] or master.startswith('RM_')
            for pin, net in pins.items():
                base = pin.split('[')[0]
                info = cell['pins'].get(pin) or cell['pins'].get(base)
                if info is None:
                    bus = [key for key in cell['pins'] if key.startswith(base + '[')]
                    info = cell['pins'][bus[0]] if bus else {'direction': 'input', 'function': None, 'clock': False}
                if info['direction'] == 'output':
                    self.driver[net] = (name, pin)
                    if sequential or info['function'] is None:
                        self.cut_outputs[net] = (name, pin, info['function'])
                else:
                    self.loads[net].append((name, pin))
                    if sequential and not info['clock'] and pin not in ('SCD',) and not pin.endswith('CLK'):
                        self.endpoints[(name, pin)] = net
            if not sequential:
                functions = {pin: compile_function(info['function']) for pin, info in cell['pins'].items()
                             if info['direction'] == 'output' and info['function'] is not None}
                self.gates[name] = (master, pins, functions)
        for port, direction in netlist.ports.items():
            for net in netlist.expand(port):
                if direction == 'output':
                    self.endpoints[('port', net)] = net
                    self.loads[net].append(('port', net))
                elif net not in self.driver:
                    self.driver[net] = ('port', net)
        self.held = held
        self.order = self.topological()
        self.position = {name: index for index, name in enumerate(self.order)}
        self.fanout_cache = {}

    def topological(self):
        order = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins, functions = self.gates[name]
                for pin, net in pins.items():
                    if pin in functions:
                        continue
                    driver = self.driver.get(net)
                    if driver and driver[0] in self.gates and state.get(driver[0]) != 2:
                        if state.get(driver[0]) == 1:
                            raise ValueError(f'combinational loop through {driver[0]}')
                        stack.append((driver[0], False))
        return order

    def cut_key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        if driver[0] == 'port':
            return ('port', driver[1])
        name, pin, function = self.cut_outputs[net]
        if function and function.strip() in ('IQN', '!IQ'):
            return ('state', name, 'inverted')
        if function and function.strip() in ('IQ',):
            return ('state', name, 'true')
        return ('pin', name, pin)

    def simulate(self, width, seed, overrides=None):
        mask = (1 << width) - 1
        values = {}
        for net in self.driver:
            if self.driver[net][0] in self.gates:
                continue
            key = self.cut_key(net)
            if key[0] == 'port' and key[1] in self.held:
                values[net] = mask if self.held[key[1]] else 0
                continue
            if key[0] == 'state':
                value = random.Random(f'{seed}/{key[1]}').getrandbits(width)
                values[net] = (mask & ~value) if key[2] == 'inverted' else value
            else:
                values[net] = random.Random(f'{seed}/{key[1]}/{key[-1]}').getrandbits(width)
        self.evaluate(values, mask, self.order, overrides or {})
        return values

    def pin_value(self, values, net, mask):
        level = constant(net)
        if level is not None:
            return mask if level else 0
        return values.get(net, 0)

    def evaluate(self, values, mask, order, overrides):
        for name in order:
            master, pins, functions = self.gates[name]
            inputs = {}
            for pin, net in pins.items():
                if pin in functions:
                    continue
                if (name, pin) in overrides:
                    inputs[pin] = overrides[(name, pin)]
                else:
                    inputs[pin] = self.pin_value(values, net, mask)
            for pin, function in functions.items():
                net = pins.get(pin)
                if net is not None:
                    values[net] = function(inputs, mask)

    def endpoint_value(self, values, key, mask, overrides):
        if key in overrides:
            return overrides[key]
        return self.pin_value(values, self.endpoints[key], mask)

    def rewirable(self, load):
        """A gate input or a compared pin of a register, clock gate or macro; never a scan or clock pin."""
        return load[0] != 'port' and (load[0] in self.gates or load in self.endpoints)

    def fanout_gates(self, pins):
        """Gates reached from the given load pins, in evaluation order, and the endpoints reached."""
        key = tuple(sorted(pins))
        if key not in self.fanout_cache:
            self.fanout_cache[key] = self.trace_fanout(pins)
        return self.fanout_cache[key]

    def trace_fanout(self, pins):
        reached = set()
        endpoints = set()
        stack = list(pins)
        while stack:
            name, pin = stack.pop()
            if (name, pin) in self.endpoints:
                endpoints.add((name, pin))
            if name not in self.gates or name in reached:
                continue
            reached.add(name)
            master, gate_pins, functions = self.gates[name]
            for output in functions:
                net = gate_pins.get(output)
                if net is not None:
                    stack.extend(self.loads.get(net, []))
        return [name for name in self.order_index_sorted(reached)], endpoints

    def order_index_sorted(self, names):
        return sorted(names, key=self.position.__getitem__)

    def fanin_nets(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and driver[0] in self.gates:
                master, pins, functions = self.gates[driver[0]]
                stack.extend(net for pin, net in pins.items() if pin not in functions and constant(net) is None)
        return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='routed netlist')
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--lib', action='append', required=True, help='Liberty files of every cell used')
    parser.add_argument('--hold', action='append', default=[], help='PORT=0|1 held during the comparison')
    parser.add_argument('--ignore', action='append', default=[], help='endpoint port pattern left out')
    parser.add_argument('--map', required=True, help='command that maps a Verilog module onto the spare functions')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF that holds the spare cells')
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--width', type=int, default=4096)
    parser.add_argument('--max-fanout', type=int, default=8, help="Liberty's fanout limit")
    parser.add_argument('--spare-buffer', default='sg13g2_buf_4')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.lib)

    # spare gates of the routed layout, by master; flops and tie cells are not mapped onto
    spare_counts = defaultdict(int)
    text = Path(args.def_file).read_text()
    components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    for line in components.splitlines():
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
        if match and match.group(1).startswith(args.spare_prefix):
            master = match.group(2)
            pins = cells[master]['pins']
            if not cells[master]['sequential'] and any(info['direction'] == 'input' for info in pins.values()):
                spare_counts[master] += 1
    if not spare_counts:
        raise SystemExit(f'eco_patch: no spare gate named {args.spare_prefix}* in {args.def_file}')
    args.spare_counts = dict(spare_counts)
    args.map += ''.join(f' --spare {master}' for master in sorted(spare_counts))
    held = {item.split('=')[0]: int(item.split('=')[1]) for item in args.hold}
    old = Model(Netlist(args.old, cells), cells, held)
    new = Model(Netlist(args.new, cells), cells, held)
    mask = (1 << args.width) - 1
    log = []

    # endpoints in both netlists
    ignored = [re.compile(pattern) for pattern in args.ignore]
    keys = [key for key in old.endpoints if key in new.endpoints
            and not (key[0] == 'port' and any(pattern.fullmatch(key[1]) for pattern in ignored))]
    missing = [key for key in new.endpoints if key not in old.endpoints and key[0] != 'port']
    if missing:
        raise SystemExit(f'eco_patch: {len(missing)} endpoints of the new netlist are not in the old one, '
                         f'for example {missing[:5]}')
    log.append(f'endpoints compared: {len(keys)}')

    old_values = old.simulate(args.width, 1)
    new_values = new.simulate(args.width, 1)
    target = {key: new.endpoint_value(new_values, key, mask, {}) for key in keys}

    # signatures of the old netlist's nets, true and inverted, for the cut of the new cones
    by_signature = {}
    for net, value in old_values.items():
        by_signature.setdefault(value, (net, False))
    for net, value in old_values.items():
        by_signature.setdefault(mask & ~value, (net, True))

    overrides = {}
    patch_points = []

    def differing():
        return {key for key in keys if old.endpoint_value(old_values, key, mask, overrides) != target[key]}

    def cone_cost(net, forbidden):
        """Gates of the new netlist above the cut of nets that the old netlist also has."""
        cost = 0
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = new_values.get(current)
            if constant(current) is not None:
                continue
            match = by_signature.get(value)
            if match and match[0] not in forbidden:
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] not in new.gates:
                return None
            master, pins, functions = new.gates[driver[0]]
            if not re.match(r'sg13g2_(buf|inv)_', master):
                cost += 1
            stack.extend(input_net for pin, input_net in pins.items() if pin not in functions)
            if cost > 40:
                return None
        return cost

    remaining = differing()
    log.append(f'endpoints that differ: {len(remaining)}')
    for key in sorted(remaining):
        log.append(f'  differs: {key[0]}/{key[1]}')
    rounds = 0
    while remaining:
        rounds += 1
        if rounds > 60:
            raise SystemExit('eco_patch: no convergence after 60 rectification points')
        support = old.fanin_nets(old.endpoints[key] for key in remaining)
        new_support = new.fanin_nets(new.endpoints[key] for key in remaining)

        # candidate points: each load pin of a supporting net, and each net with several loads as a whole
        candidates = []
        for net in sorted(support):
            loads = [load for load in old.loads.get(net, []) if old.rewirable(load)]
            for load in loads:
                candidates.append((net, (load,)))
            if len(loads) > 1:
                candidates.append((net, tuple(loads)))

        best = signal_substitution(old, new, old_values, new_values, by_signature, support, new_support,
                                   remaining, overrides, target, mask, cone_cost)

        scored = []
        for net, pins in candidates:
            gates, reached = old.fanout_gates(pins)
            fixed = reached & remaining
            if fixed:
                scored.append((len(fixed), net, pins, gates, reached, fixed))
        scored.sort(key=lambda item: -item[0])
        for count, net, pins, gates, reached, fixed in scored:
            if best and count < best[0]:
                break
            results = []
            for level in (0, mask):
                trial = dict(old_values)
                trial_overrides = dict(overrides)
                for pin in pins:
                    trial_overrides[pin] = level
                old.evaluate(trial, mask, gates, trial_overrides)
                good = mask
                for key in reached:
                    value = old.endpoint_value(trial, key, mask, trial_overrides)
                    good &= mask & ~(value ^ target[key])
                results.append(good)
            zero_good, one_good = results
            if (zero_good | one_good) != mask:
                continue
            must_one = one_good & ~zero_good
            must_zero = zero_good & ~one_good
            score = len(fixed)

            # the cheapest function that meets the care set
            forbidden = {gate_pins.get(output) for name in gates
                         for master, gate_pins, functions in [old.gates[name]] for output in functions}
            options = []
            if must_one == 0:
                options.append((0, 'const0', None))
            if must_zero == 0:
                options.append((0, 'const1', None))
            if not options:
                for source, pool, values in (('old', support, old_values), ('new', new_support, new_values)):
                    for candidate_net in sorted(pool):
                        value = values.get(candidate_net)
                        if value is None or (value & must_zero) or (~value & must_one):
                            continue
                        if source == 'old':
                            if candidate_net not in forbidden and candidate_net != net:
                                options.append((0, candidate_net, 'old'))
                        else:
                            cost = cone_cost(candidate_net, forbidden)
                            if cost is not None:
                                options.append((cost, candidate_net, 'new'))
            if not options:
                continue
            cost, function, source = min(options, key=lambda item: (item[0], item[2] != 'old', str(item[1])))
            rank = (score, -cost, -len(pins))
            if best is None or rank > best[1]:
                best = (score, rank, net, pins, function, source, cost, fixed, ())
        if best is None:
            raise SystemExit(f'eco_patch: no single point rectifies any of {len(remaining)} endpoints, '
                             f'for example {sorted(remaining)[:5]}')
        score, rank, net, pins, function, source, cost, fixed, inverted = best
        if function in ('const0', 'const1'):
            value = mask if function == 'const1' else 0
        else:
            value = (old_values if source == 'old' else new_values)[function]
        for pin in pins:
            overrides[pin] = (mask & ~value) if pin in inverted else value
        gates, reached = old.fanout_gates(pins)
        old.evaluate(old_values, mask, gates, overrides)
        patch_points.append({'net': net, 'pins': [[pin[0], pin[1], pin in inverted, old_net(old, pin)]
                                                  for pin in pins],
                             'function': function, 'source': source, 'cost': cost, 'fixed': len(fixed)})
        log.append(f'point {rounds}: {len(pins)} load(s) of {net} take {source or "constant"} {function} '
                   f'({cost} new gates, {len(inverted)} inverted), {len(fixed)} endpoints fixed')
        print(log[-1], flush=True)
        remaining = differing()

    Path(args.out).with_suffix('.points.json').write_text(json.dumps(patch_points, indent=1) + '\n')

    # the new cones, cut at nets that the old netlist has
    mapped = build_cones(patch_points, old, new, old_values, new_values, by_signature, mask, args, log)

    # no patch cell may read a net that a rewired pin drives, or the patch would close a loop
    gates, reached = old.fanout_gates([(item['instance'], item['pin']) for item in mapped['rewire']])
    tainted = {old.gates[name][1].get(output) for name in gates for output in old.gates[name][2]}
    for cell in mapped['cells']:
        for pin, net in cell['pins'].items():
            if net in tainted:
                raise SystemExit(f'eco_patch: {cell["name"]} pin {pin} reads {net}, which the patch drives')
    log.append('loop check: no patch cell reads a net in the fanout of a rewired pin')

    # a fresh pattern set must agree everywhere
    check_old = old.simulate(args.width, 2)
    check_new = new.simulate(args.width, 2)
    check_overrides = apply_patch(old, check_old, mapped, cells, mask)
    wrong = [key for key in keys if old.endpoint_value(check_old, key, mask, check_overrides)
             != new.endpoint_value(check_new, key, mask, {})]
    log.append(f'second pattern set: {len(keys) - len(wrong)} of {len(keys)} endpoints agree')
    Path(args.out).write_text(json.dumps(mapped, indent=1) + '\n')
    Path(args.report).write_text('\n'.join(log) + '\n')
    print('\n'.join(log))
    if wrong:
        raise SystemExit(f'eco_patch: the patched netlist still differs at {len(wrong)} endpoints, '
                         f'for example {wrong[:5]}')


def old_net(model, pin):
    name, pin_name = pin
    if name == 'port':
        return pin_name
    return model.netlist.instances[name][1][pin_name]


def signal_substitution(old, new, old_values, new_values, by_signature, support, new_support, remaining,
                        overrides, target, mask, cone_cost):
    """Replace one signal of the old netlist, with its buffered and inverted copies, by a new function.

    The new function is a net of the new netlist that the old one lacks and whose gate reads only nets that
    the old one has. The signal replaced is one of those inputs. Buffer and inverter trees of the signal are
    cut as near their root as the loads allow, so the new function drives the existing trees.
    """
    best = None
    old_signals = {}
    for name in sorted(support):
        value = old_values.get(name)
        if value is not None and constant(name) is None:
            old_signals.setdefault(min(value, mask & ~value), name)
    for candidate in sorted(new_support):
        value = new_values.get(candidate)
        if value is None or by_signature.get(value):
            continue
        driver = new.driver.get(candidate)
        if driver is None or driver[0] not in new.gates:
            continue
        cost = cone_cost(candidate, set())
        if cost is None or cost > 4:
            continue
        master, pins, functions = new.gates[driver[0]]
        inputs = [net for pin, net in pins.items() if pin not in functions and constant(net) is None]
        signals = [new_values[net] for net in inputs if by_signature.get(new_values.get(net))]

        # the old signals nearest to the new function, either polarity
        nearest = sorted(old_signals, key=lambda signal: min((signal ^ value).bit_count(),
                                                              (signal ^ (mask & ~value)).bit_count()))[:2]
        for signal in signals + nearest:
            if by_signature.get(signal) and by_signature[signal][1]:
                signal = mask & ~signal
            true_nets = {name for name in support if old_values.get(name) == signal}
            inverted_nets = {name for name in support if old_values.get(name) == (mask & ~signal)}
            members = true_nets | inverted_nets
            if not members:
                continue
            net = min(true_nets or inverted_nets)
            loads = []
            for name in sorted(members):
                for load in old.loads.get(name, []):
                    if not old.rewirable(load):
                        continue
                    gate = old.gates.get(load[0])
                    if gate and set(gate[1][pin] for pin in gate[2]) <= members:
                        continue
                    loads.append((load, name in inverted_nets))
            if not loads:
                continue
            for flip in (False, True):
                result = substitute(old, old_values, dict(loads), (mask & ~value) if flip else value, remaining,
                                    overrides, target, mask)
                if result is None:
                    continue
                fixed, pins_used = result
                pins_used = collapse_trees(old, pins_used, members, inverted_nets)
                pins_used = {pin: invert != flip for pin, invert in pins_used.items()}
                total = cost + (1 if any(pins_used.values()) else 0)
                rank = (len(fixed), -total, -len(pins_used))
                if best is None or rank > best[1]:
                    best = (len(fixed), rank, net, tuple(pins_used), candidate, 'new', total, fixed,
                            tuple(pin for pin, invert in pins_used.items() if invert))
    return best


def substitute(old, old_values, pins_used, value, remaining, overrides, target, mask):
    """Try a signal's loads on a new value, and drop the loads that break an endpoint that agreed."""
    for attempt in range(4):
        gates, reached = old.fanout_gates(list(pins_used))
        trial = dict(old_values)
        trial_overrides = dict(overrides)
        for pin, invert in pins_used.items():
            trial_overrides[pin] = (mask & ~value) if invert else value
        old.evaluate(trial, mask, gates, trial_overrides)
        broken = {key for key in reached - remaining
                  if old.endpoint_value(trial, key, mask, trial_overrides) != target[key]}
        fixed = {key for key in reached & remaining
                 if old.endpoint_value(trial, key, mask, trial_overrides) == target[key]}
        if not broken:
            break
        pins_used = {pin: invert for pin, invert in pins_used.items() if not (old.fanout_gates([pin])[1] & broken)}
        if not pins_used:
            return None
    if broken or not fixed:
        return None
    return fixed, pins_used


def collapse_trees(model, pins, members, inverted_nets):
    """Where every load of a buffer or inverter of the signal is replaced, replace its input instead."""
    pins = dict(pins)
    changed = True
    while changed:
        changed = False
        for net in sorted(members):
            driver = model.driver.get(net)
            if driver is None or driver[0] not in model.gates:
                continue
            master, gate_pins, functions = model.gates[driver[0]]
            inputs = [pin for pin in gate_pins if pin not in functions]
            if len(inputs) != 1 or gate_pins[inputs[0]] not in members:
                continue
            loads = [load for load in model.loads.get(net, []) if load[0] != 'port']
            if not loads or any(load not in pins for load in loads):
                continue
            polarity = {pins[load] for load in loads}
            if len(polarity) != 1:
                continue
            for load in loads:
                del pins[load]
            pins[(driver[0], inputs[0])] = gate_pins[inputs[0]] in inverted_nets
            changed = True
    return pins


def build_cones(points, old, new, old_values, new_values, by_signature, mask, args, log):
    """Collect the new netlist's cones above the cut, map them onto the spares and name the patch."""
    lines = []
    inputs = {}
    outputs = {}
    gates = []
    seen = set()
    spare_counts = args.spare_counts

    def signal(net, forbidden):
        level = constant(net)
        if level is not None:
            return f"1'b{level}"
        match = by_signature.get(new_values.get(net))
        if match and match[0] not in forbidden:
            source, invert = match
            name = next((name for name, item in inputs.items() if item == source), None)
            if name is None:
                name = f'in_{len(inputs)}'
                inputs[name] = source
            return f'~{name}' if invert else name
        wire = 'w_' + re.sub(r'\W', '_', net)
        if net not in seen:
            seen.add(net)
            driver = new.driver[net]
            master, pins, functions = new.gates[driver[0]]
            connections = []
            for pin, pin_net in pins.items():
                if pin in functions:
                    connections.append(f'.{pin}(' + ('w_' + re.sub(r'\W', '_', pin_net)) + ')')
                else:
                    connections.append(f'.{pin}({signal(pin_net, forbidden)})')
            gates.append(f'  {master} g{len(gates)} ({", ".join(connections)});')
        return wire

    for index, point in enumerate(points):
        if point['source'] != 'new':
            continue
        gate_names, reached = old.fanout_gates([tuple(pin[:2]) for pin in point['pins']])
        forbidden = {old.gates[name][1].get(output) for name in gate_names for output in old.gates[name][2]}
        wire = signal(point['function'], forbidden)
        if any(not pin[2] for pin in point['pins']):
            outputs[f'out_{index}'] = wire
        if any(pin[2] for pin in point['pins']):
            outputs[f'out_{index}_n'] = '~' + wire

    patch = {'cells': [], 'rewire': []}
    if outputs:
        declared = set()
        body = []
        for line in gates:
            for wire in re.findall(r'\b(w_\w+)\b', line):
                if wire not in declared:
                    declared.add(wire)
                    body.append(f'  wire {wire};')
        port_list = [f'input {name}' for name in inputs] + [f'output {name}' for name in outputs]
        module = ['module eco_cones (' + ', '.join(port_list) + ');'] + body + gates
        module += [f'  assign {name} = {wire};' for name, wire in outputs.items()]
        module.append('endmodule')
        folder = Path(args.out).parent
        (folder / 'eco_cones.v').write_text('\n'.join(module) + '\n')
        result = subprocess.run(args.map.split() + [str(folder / 'eco_cones.v'), str(folder / 'eco_mapped.v')],
                                capture_output=True, text=True)
        if result.returncode:
            raise SystemExit(f'eco_patch: mapping failed\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}')
        mapped = Netlist(folder / 'eco_mapped.v', {})
        used = defaultdict(int)
        new_nets = {}

        def patch_net(net):
            level = constant(net)
            if level is not None:
                return f'const{level}'
            if net in inputs:
                return inputs[net]
            return new_nets.setdefault(net, f'eco_net_{len(new_nets)}')

        # an output that the mapper wrote as an alias takes the net of its source
        outputs_nets = {}
        for name in outputs:
            source = name
            while source in mapped.aliases:
                source = mapped.aliases[source]
            if source in inputs or constant(source) is not None:
                outputs_nets[name] = patch_net(source)
            elif source in outputs and source != name:
                outputs_nets[name] = new_nets.setdefault(source, f'eco_net_{len(new_nets)}')
            else:
                outputs_nets[name] = new_nets.setdefault(source, f'eco_net_{len(new_nets)}')
        for instance, (master, pins) in mapped.instances.items():
            used[master] += 1
            patch['cells'].append({'name': f'eco_{len(patch["cells"])}', 'master': master,
                                   'pins': {pin: patch_net(net) for pin, net in pins.items()}})
        for master, count in used.items():
            if count > spare_counts.get(master, 0):
                raise SystemExit(f'eco_patch: {count} {master} needed, {spare_counts.get(master, 0)} spares')
        log.append('spare cells needed: ' + ', '.join(f'{count} {master}' for master, count in sorted(used.items())))
        patch['cells'] = order_cells(patch['cells'])
    for index, point in enumerate(points):
        for instance, pin, invert, net in point['pins']:
            if point['source'] == 'new':
                new_net = outputs_nets[f'out_{index}_n' if invert else f'out_{index}']
            elif invert:
                raise SystemExit('eco_patch: an inverted copy of an existing net is not built')
            else:
                new_net = point['function']
            patch['rewire'].append({'instance': instance, 'pin': pin, 'old': net, 'new': new_net})
    limit_fanout(patch, old, old_values, args, log)
    return patch


def net_count(patch):
    names = {net for cell in patch['cells'] for net in cell['pins'].values() if net.startswith('eco_net_')}
    return max([int(re.match(r'eco_net_(\d+)', name).group(1)) for name in names] + [-1]) + 1


def limit_fanout(patch, old, old_values, args, log):
    """Hold every net that the patch loads to the fanout limit.

    An existing net that patch cells read past the limit hands those pins to an equal net with room, such as
    another output of its buffer tree. A patch net with more loads than the limit drives spare buffers, each
    of which takes the rewired pins of one old net or a share of them.
    """
    limit = args.max_fanout
    loads = {net: len([load for load in old.loads.get(net, []) if load[0] != 'port']) for net in old.loads}
    for item in patch['rewire']:
        loads[item['old']] = loads.get(item['old'], 0) - 1
        loads[item['new']] = loads.get(item['new'], 0) + 1
    readers = defaultdict(list)
    for cell in patch['cells']:
        for pin, net in cell['pins'].items():
            if pin not in ('X', 'Y') and not net.startswith('const'):
                readers[net].append((cell, pin))
                loads[net] = loads.get(net, 0) + 1

    # existing nets: move readers to an equal net with room
    by_value = defaultdict(list)
    for net, value in old_values.items():
        by_value[value].append(net)
    buffer = args.spare_buffer
    count = 0
    for net, pins in sorted(readers.items()):
        if net.startswith('eco_net_'):
            continue
        while loads.get(net, 0) > limit and pins:
            others = [other for other in by_value.get(old_values.get(net), []) if other != net
                      and loads.get(other, 0) < limit and old.driver.get(other, ('port',))[0] != 'port']
            if not others:
                break
            other = min(others, key=lambda name: (loads.get(name, 0), name))
            cell, pin = pins.pop()
            cell['pins'][pin] = other
            loads[net] -= 1
            loads[other] = loads.get(other, 0) + 1
            log.append(f'fanout: {cell["name"]} {pin} reads {other} in place of {net}')

        # no equal net has room: a spare buffer takes the patch's readers and enough of the net's own loads
        if loads.get(net, 0) > limit:
            count += 1
            buffered = f'eco_net_{net_count(patch)}'
            patch['cells'].append({'name': f'eco_{len(patch["cells"])}', 'master': buffer,
                                   'pins': {'A': net, 'X': buffered}})
            for cell, pin in pins:
                cell['pins'][pin] = buffered
            moved = len(pins)
            rewired = {(item['instance'], item['pin']) for item in patch['rewire']}
            own = [load for load in old.loads.get(net, []) if old.rewirable(load) and load not in rewired]
            while loads[net] - moved + 1 > limit and own:
                instance, pin = own.pop()
                patch['rewire'].append({'instance': instance, 'pin': pin, 'old': net, 'new': buffered})
                moved += 1
            loads[net] = loads[net] - moved + 1
            loads[buffered] = moved
            log.append(f'fanout: a spare buffer on {net} takes {moved} of its pins')
            if loads[net] > limit or moved > limit:
                raise SystemExit(f'eco_patch: {net} would drive {loads[net]} pins')

    # patch nets: buffers from the spares
    for net in sorted({item['new'] for item in patch['rewire'] if item['new'].startswith('eco_net_')}):
        if loads.get(net, 0) <= limit:
            continue
        rewired = [item for item in patch['rewire'] if item['new'] == net]
        rewired.sort(key=lambda item: (item['old'], item['instance'], item['pin']))
        groups = []
        for item in rewired:
            if not groups or len(groups[-1]) == limit or groups[-1][-1]['old'] != item['old'] and \
                    len(groups[-1]) + sum(1 for other in rewired if other['old'] == item['old']) > limit:
                groups.append([])
            groups[-1].append(item)
        for group in groups:
            count += 1
            buffered = f'{net}_buffer{count}'
            patch['cells'].append({'name': f'eco_{len(patch["cells"])}', 'master': buffer,
                                   'pins': {'A': net, 'X': buffered}})
            for item in group:
                item['new'] = buffered
        loads[net] = loads[net] - len(rewired) + len(groups)
        log.append(f'fanout: {net} drives {len(groups)} spare buffers for its {len(rewired)} rewired pins')
        if loads[net] > limit:
            raise SystemExit(f'eco_patch: {net} still drives {loads[net]} pins')
    used = defaultdict(int)
    for cell in patch['cells']:
        used[cell['master']] += 1
    for master, number in used.items():
        if number > args.spare_counts.get(master, 0):
            raise SystemExit(f'eco_patch: {number} {master} needed, {args.spare_counts.get(master, 0)} spares')
    patch['cells'] = order_cells(patch['cells'])


def order_cells(cells):
    produced = {}
    for cell in cells:
        for pin, net in cell['pins'].items():
            if net.startswith('eco_net_') and pin in ('X', 'Y'):
                produced[net] = cell['name']
    ordered = []
    placed = set()
    pending = list(cells)
    while pending:
        progress = False
        for cell in list(pending):
            needs = [produced[net] for pin, net in cell['pins'].items()
                     if pin not in ('X', 'Y') and net in produced]
            if all(name in placed for name in needs):
                ordered.append(cell)
                placed.add(cell['name'])
                pending.remove(cell)
                progress = True
        if not progress:
            raise SystemExit('eco_patch: the mapped cones hold a loop')
    return ordered


def apply_patch(model, values, patch, cells, mask):
    """Evaluate the patch cells on a simulation of the old netlist and return the pin overrides."""
    functions = {}
    for cell in patch['cells']:
        info = cells[cell['master']]
        output = [pin for pin, item in info['pins'].items() if item['direction'] == 'output'][0]
        inputs = {}
        for pin, net in cell['pins'].items():
            if pin == output:
                continue
            if net.startswith('const'):
                inputs[pin] = mask if net == 'const1' else 0
            elif net.startswith('eco_net_'):
                inputs[pin] = functions[net]
            else:
                inputs[pin] = values[net]
        functions[cell['pins'][output]] = compile_function(info['pins'][output]['function'])(inputs, mask)
    overrides = {}
    for item in patch['rewire']:
        net = item['new']
        if net.startswith('const'):
            overrides[(item['instance'], item['pin'])] = mask if net == 'const1' else 0
        elif net.startswith('eco_net_'):
            overrides[(item['instance'], item['pin'])] = functions[net]
        else:
            overrides[(item['instance'], item['pin'])] = values[net]
    pins = [(item['instance'], item['pin']) for item in patch['rewire']]
    gates, reached = model.fanout_gates(pins)
    model.evaluate(values, mask, gates, overrides)
    return overrides


if __name__ == '__main__':
    main()
