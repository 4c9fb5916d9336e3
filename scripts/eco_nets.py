#!/usr/bin/env python3
"""Nets of the 1.0 top netlist that the revision 1.1 change taps, found by simulation.

The drop steps of the dispatch and the candidate buffer, the address decode, the TAP's capture
terms and the clear's write strobe have no register of their own. Each net of the register's or
counter's input cone is evaluated on random register values with the cells' Liberty functions and
compared with the RTL's expression. With --check, every net that flow/eco1/change.tcl names must
carry the signal and polarity that it claims, and the read data nets must feed the read data
register's load gates.
"""
import argparse
import glob
import gzip
import random
import re
import sys

VECTORS = 2048
MASK = (1 << VECTORS) - 1
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L', 'GCLK'}


def read_functions(platform):
    functions = {}
    for path in glob.glob(f'{platform}/lib/NLDM/asap7sc7p5t_*_SS_*.lib*'):
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function and 'direction : output' in pin.group(2):
                    outputs[pin.group(1)] = function.group(1).strip()
            if outputs:
                functions[cell.group(1)] = outputs
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'wire', 'input', 'output', 'assign'):
            continue
        pins = {pin: net.strip().lstrip('\\').strip()
                for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        name = name.lstrip('\\')
        cells[name] = (master, pins)
        if re.search(r'_ASAP7_75t_(R|L|SL)$', master):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    drivers[net] = (name, pin)
    return cells, drivers


def is_register(master):
    return master.startswith(('SDFH', 'DFF', 'DHL', 'DLL', 'ICG', 'fakeram', 'dtf_tile'))


class Simulation:
    def __init__(self, cells, drivers, functions, seed):
        self.cells, self.drivers, self.functions = cells, drivers, functions
        self.random = random.Random(seed)
        self.registers = {}
        self.values = {}
        self.compiled = {}

    def register(self, prefix):
        for name in self.cells:
            if name.startswith(prefix + '$'):
                return name
        sys.exit(f'eco_nets: no register {prefix}')

    def word(self, share):
        if share == 0.5:
            return self.random.getrandbits(VECTORS)
        return sum(1 << v for v in range(VECTORS) if self.random.random() < share)

    def set_register(self, prefix, word):
        self.registers[self.register(prefix)] = word

    def register_value(self, name, share=0.5):
        if name not in self.registers:
            self.registers[name] = self.word(share)
        return self.registers[name]

    def evaluate(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions[master][pin].replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
            expression = re.sub(r'\b([A-Z][A-Z0-9]*)\b', lambda m: f'inputs["{m.group(1)}"]', expression)
            self.compiled[key] = compile(expression.strip(), pin, 'eval')
        return eval(self.compiled[key]) & MASK

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = {"1'b0": 0, "1'b1": MASK}.get(current, self.random.getrandbits(VECTORS))
                stack.pop()
                continue
            instance, pin = self.drivers[current]
            master, pins = self.cells[instance]
            if is_register(master):
                stored = self.register_value(instance)
                self.values[current] = (~stored & MASK) if pin == 'QN' else stored
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in self.functions[master]}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[current] = self.evaluate(master, pin, {p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def cone(self, register_pattern):
        found = set()
        stack = [self.cells[name][1]['D'] for name in self.cells
                 if re.search(register_pattern, name) and is_register(self.cells[name][0])]
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            if net in self.drivers:
                master, pins = self.cells[self.drivers[net][0]]
                if not is_register(master):
                    stack.extend(n for p, n in pins.items() if p not in self.functions[master])
        return found


def bits(simulation, prefix, count, share=0.5):
    return [simulation.register_value(simulation.register(f'{prefix}[{i}]'), share) for i in range(count)]


def unpack(words, vector):
    return sum(((word >> vector) & 1) << i for i, word in enumerate(words))


def pack(values):
    return sum(1 << vector for vector, value in enumerate(values) if value)


def match(simulation, nets, targets):
    """Nets of the cone that carry a target (polarity 'net') or its complement ('inv')."""
    found = {}
    for net in sorted(nets):
        try:
            value = simulation.value(net)
        except KeyError:
            continue
        for name, target in targets.items():
            if value == target:
                found.setdefault(name, []).append((net, 'net'))
            elif value == (~target & MASK):
                found.setdefault(name, []).append((net, 'inv'))
    return found


def quads_dropped(netlist, functions):
    simulation = Simulation(*netlist, functions, seed=1)
    dispatch = 'u_core.u_seed_dispatch.'
    # Drains are rare on random registers, so the terms that end one are drawn mostly true.
    state = bits(simulation, dispatch + 'state', 4, 0.85)
    in_flight = bits(simulation, dispatch + 'in_flight', 4, 0.1)
    queued = bits(simulation, dispatch + 'queue_parity_count', 6, 0.1)
    active = [simulation.register_value(simulation.register(f'{dispatch}g_sender[{k}].u_sender.active'), 0.1)
              for k in range(8)]
    parity = [simulation.register_value(simulation.register(f'{dispatch}g_sender[{k}].u_sender.parity'))
              for k in range(8)]
    linked_done = [simulation.register_value(simulation.register(f'u_core.u_bank_state.link_done[{p}]'), 0.9)
                   for p in range(2)]
    linked = bits(simulation, dispatch + 'quads_linked', 24)
    sent = bits(simulation, dispatch + 'quads_sent', 24)
    steps = []
    for vector in range(VECTORS):
        step = 0
        for p in range(2):
            drained = (unpack(state[2 * p:2 * p + 2], vector) == 3 and (linked_done[p] >> vector) & 1
                       and unpack(in_flight[2 * p:2 * p + 2], vector) == 0
                       and unpack(queued[3 * p:3 * p + 3], vector) == 0
                       and not any((active[k] >> vector) & 1 and ((parity[k] >> vector) & 1) == p for k in range(8)))
            if drained:
                step = (unpack(linked[12 * p:12 * p + 12], vector) - unpack(sent[12 * p:12 * p + 12], vector)) & 0xFFF
                break
        steps.append(step)
    targets = {f'quads_dropped[{i}]': pack((s >> i) & 1 for s in steps) for i in range(12)}
    return match(simulation, simulation.cone(r'u_quad_drop\.count'), targets)


def candidate_drops(netlist, functions):
    simulation = Simulation(*netlist, functions, seed=2)
    check = 'u_core.u_strip_check.'
    count = bits(simulation, 'u_core.u_cand_out.count', 8)
    valid = bits(simulation, check + 'out_valid', 4, 0.8)
    candidate = bits(simulation, check + 'out_candidate', 4, 0.8)
    parity = bits(simulation, check + 'out_parity', 4)
    steps = []
    for vector in range(VECTORS):
        dropped = 0
        for p in range(2):
            rank = 0
            held = unpack(count[4 * p:4 * p + 4], vector)
            for j in range(4):
                if (valid[j] >> vector) & 1 and (candidate[j] >> vector) & 1 and ((parity[j] >> vector) & 1) == p:
                    if (held + rank) % 16 >= 8:
                        dropped += 1
                    rank += 1
        steps.append(dropped & 7)
    targets = {f'cand_drop_step[{i}]': pack((s >> i) & 1 for s in steps) for i in range(3)}
    return match(simulation, simulation.cone(r'u_cand_drop\.count'), targets)


def exhaustive(simulation, prefixes):
    """Registers that take every combination: vector v holds bit i of v in the i-th register."""
    for i, prefix in enumerate(prefixes):
        simulation.set_register(prefix, pack((v >> i) & 1 for v in range(VECTORS)))
    return lambda function: pack(function(*[(v >> i) & 1 for i in range(len(prefixes))]) for v in range(VECTORS))


def decodes(netlist, functions):
    found = {}
    simulation = Simulation(*netlist, functions, seed=3)
    table = exhaustive(simulation, [f'u_regs.address[{i}]' for i in range(10)])
    targets = {
        'address[9:4] == 6\'b000001': table(lambda *a: a[9:3:-1] == (0, 0, 0, 0, 0, 1)),
        'address[1]': table(lambda *a: a[1]),
    }
    found.update(match(simulation, simulation.cone(r'u_regs\.select\['), targets))

    simulation = Simulation(*netlist, functions, seed=4)
    table = exhaustive(simulation, [f'u_tap.state[{i}]' for i in range(4)] + [f'u_tap.instruction[{i}]' for i in range(4)])
    targets = {
        'TAP state == CAPTURE_DR': table(lambda *b: sum(x << i for i, x in enumerate(b[:4])) == 6),
        'TAP instruction == BIST_STATUS': table(lambda *b: sum(x << i for i, x in enumerate(b[4:])) == 0b1010),
    }
    found.update(match(simulation, simulation.cone(r'u_tap\.dr_shift\['), targets))

    simulation = Simulation(*netlist, functions, seed=5)
    table = exhaustive(simulation, ['u_regs.perform', 'u_regs.write'])
    targets = {'perform & write': table(lambda perform, write: perform & write)}
    found.update(match(simulation, simulation.cone(r'u_regs\.(cnt_clear|bist_start_register)'), targets))
    return found


def read_data_nets(netlist):
    """Nets that feed the B2 input of each read data bit's load gate, directly or through one inverter."""
    cells, drivers = netlist
    found = {}
    for bit in (0, 6, 8):
        register = next(name for name in cells if name.startswith(f'u_regs.ahb_rdata[{bit}]$'))
        load_gate = drivers[cells[register][1]['D']][0]
        net = cells[load_gate][1]['B2']
        found[f'read word bit {bit}'] = [(net, 'net')]
        master, pins = cells[drivers[net][0]]
        if master.startswith('INV'):
            found[f'read word bit {bit}'].append((pins['A'], 'inv'))
    return found


def capture_next_values(netlist):
    """Complements of the next values of IDCODE bits 28 and 29, ahead of each bit's D inverter."""
    cells, drivers = netlist
    found = {}
    for bit in (28, 29):
        register = next(name for name in cells if name.startswith(f'u_tap.dr_shift[{bit}]$'))
        inverter = drivers[cells[register][1]['D']][0]
        if cells[inverter][0].startswith('INV'):
            found[f'dr_shift[{bit}] next'] = [(cells[inverter][1]['A'], 'inv')]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', default='build/top/final/dtf_top.v')
    parser.add_argument('--platform', required=True)
    parser.add_argument('--check', help='change script whose named nets must match')
    arguments = parser.parse_args()

    functions = read_functions(arguments.platform)
    netlist = read_netlist(arguments.netlist)
    found = {}
    for finder in (quads_dropped, candidate_drops, decodes):
        found.update(finder(netlist, functions))
    found.update(read_data_nets(netlist))
    found.update(capture_next_values(netlist))
    carried = {}
    for signal in sorted(found):
        for net, polarity in found[signal]:
            print(f'{signal:34s} {polarity:4s} {net}')
            carried.setdefault(net, set()).add(polarity)

    if not arguments.check:
        return
    named = re.findall(r'\{(net|inv) ([^{}\s]+)\}', open(arguments.check).read())
    misses = [f'{polarity} {net}' for polarity, net in named if polarity not in carried.get(net, set())]
    if misses or not named:
        print(f'eco_nets: FAIL, {len(misses)} of {len(named)} named nets carry no signal so: {", ".join(misses)}')
        sys.exit(1)
    print(f'eco_nets: pass, all {len(named)} named nets carry their signals')


if __name__ == '__main__':
    main()
