#!/usr/bin/env python3
# =============================================================================
# cone.py : ECO cones from the patched netlist onto the layout
# =============================================================================

import argparse
import gzip
import hashlib
import re
import sys

import numpy as np

WORDS = 512
SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DLL|DHL|ASYNC)')
TIE_HIGH = re.compile(r'^TIEHI')
TIE_LOW = re.compile(r'^TIELO')


# =============================================================================
# Liberty functions
# =============================================================================

def braced(text, start):
    # The body of the group whose opening brace ends at start
    depth = 1
    index = start
    while depth:
        brace = text.find('{', index)
        close = text.find('}', index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index - 1]


def read_functions(paths):
    functions = {}
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            cell = match.group(1)
            if cell in functions:
                continue
            body = braced(text, match.end())
            pins = {}
            pin_inputs = []
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                name = pin.group(1)
                group = braced(body, pin.end())
                head = re.split(r'\b(timing|internal_power)\s*\(', group)[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                if direction and direction.group(1) == 'input':
                    pin_inputs.append(name)
                elif direction and direction.group(1) == 'output':
                    pins[name] = function.group(1) if function else None
            functions[cell] = pins
            inputs[cell] = pin_inputs
    return functions, inputs


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'pin["\1"]', expression)
    expression = re.sub(r'(?<![\w"])1(?![\w"])', 'ONES', expression)
    expression = re.sub(r'(?<![\w"])0(?![\w"])', 'ZEROS', expression)
    return compile(expression, text, 'eval')


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S')


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        tokens = tokens_of(path)
        position = 0
        widths = {}

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise SystemExit(f'{path}: expected {value} at token {position}, found {tokens[position]}')
            position += 1

        while tokens[position] != 'module':
            position += 1
        position += 1
        self.name = plain(tokens[position])
        while tokens[position] != ';':
            position += 1
        position += 1

        while tokens[position] != 'endmodule':
            word = tokens[position]
            if word in ('input', 'output', 'wire', 'inout'):
                position += 1
                msb = lsb = None
                if tokens[position] == '[':
                    msb = int(tokens[position + 1])
                    lsb = int(tokens[position + 3])
                    position += 5
                while True:
                    name = plain(tokens[position])
                    position += 1
                    widths[name] = (msb, lsb)
                    if word != 'wire':
                        self.ports[name] = (word, msb, lsb)
                    if tokens[position] == ',':
                        position += 1
                        continue
                    expect(';')
                    break
                continue
            if word == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled')
            master = word
            name = plain(tokens[position + 1])
            position += 2
            expect('(')
            pins = {}
            while tokens[position] != ')':
                expect('.')
                pin = tokens[position]
                position += 1
                expect('(')
                bits, position = self.expression(tokens, position, widths)
                expect(')')
                pins[pin] = bits
                if tokens[position] == ',':
                    position += 1
            expect(')')
            expect(';')
            self.instances[name] = (master, pins)

    @staticmethod
    def expression(tokens, position, widths):
        # A net, a bit, a constant or a concatenation, as bits from MSB to LSB
        if tokens[position] == ')':
            return [], position
        if tokens[position] == '{':
            position += 1
            bits = []
            while True:
                part, position = Netlist.expression(tokens, position, widths)
                bits += part
                if tokens[position] == ',':
                    position += 1
                    continue
                if tokens[position] != '}':
                    raise SystemExit(f'unexpected {tokens[position]} in a concatenation')
                position += 1
                return bits, position
        token = tokens[position]
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace('_', '')
            number = int(digits, {'b': 2, 'd': 10, 'h': 16}[base])
            width = int(size)
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(width))], position + 1
        name = plain(token)
        position += 1
        if position < len(tokens) and tokens[position] == '[' and not token.startswith('\\'):
            bit = int(tokens[position + 1])
            position += 3
            return [f'{name}[{bit}]'], position
        msb, lsb = widths.get(name, (None, None))
        if msb is None:
            return [name], position
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)], position


# =============================================================================
# Simulation with random values on the common inputs
# =============================================================================

def leaf_values(key, words):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    return np.random.default_rng(seed).integers(0, 2**64, size=words, dtype=np.uint64)


class Model:
    def __init__(self, netlist, functions, inputs, correlated):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.leaf_key = {}
        self.macro_inputs = {}
        for name, (direction, msb, lsb) in netlist.ports.items():
            if direction != 'input':
                continue
            bits = [name] if msb is None else [f'{name}[{bit}]' for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                self.leaf_key[bit] = 'port:' + bit
        for instance, (master, pins) in netlist.instances.items():
            outputs = functions.get(master)
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    width = len(bits)
                    position = width - 1 - index
                    if outputs is not None and pin in outputs and (SEQUENTIAL.match(master) or outputs[pin] is None):
                        self.leaf_key[net] = f'reg:{instance}:{pin}'
                    elif outputs is not None and pin in outputs:
                        self.driver[net] = (instance, pin)
                    elif outputs is None:
                        self.macro_inputs.setdefault(net, []).append((instance, pin, position))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        for instance, (master, pins) in netlist.instances.items():
            if master in functions:
                continue
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if net in self.driver or net in self.leaf_key or net.startswith('const:'):
                        continue
                    position = len(bits) - 1 - index
                    # A macro pin whose net has no other driver is an output of the macro
                    self.leaf_key[net] = f'macro:{instance}:{pin}[{position}]'
        self.correlated = correlated
        self.values = {}

    def leaf(self, net):
        key = self.leaf_key[net]
        values = leaf_values(key, WORDS)
        for target, source, mask in self.correlated:
            if key.startswith('port:' + target + '['):
                bit = key[len('port:' + target):]
                values = (values & ~mask) | (leaf_values('port:' + source + bit, WORDS) & mask)
        return values

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith('const:'):
                self.values[current] = ONES.copy() if current.endswith('1') else ZEROS.copy()
                stack.pop()
                continue
            if current in self.leaf_key:
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = leaf_values('undriven:' + current, WORDS)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            if TIE_HIGH.match(master):
                self.values[current] = ONES.copy()
                stack.pop()
                continue
            if TIE_LOW.match(master):
                self.values[current] = ZEROS.copy()
                stack.pop()
                continue
            pending = [bits[0] for name, bits in pins.items()
                       if name not in self.functions[master] and bits and bits[0] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            environment = {name: self.values[bits[0]] for name, bits in pins.items()
                           if name not in self.functions[master] and bits}
            for output, function in self.functions[master].items():
                if function is not None and output in pins and pins[output]:
                    self.values[pins[output][0]] = eval(COMPILED[function], {'pin': environment, 'ONES': ONES, 'ZEROS': ZEROS})
            stack.pop()
        return self.values[net]


ONES = np.full(WORDS, np.uint64(2**64 - 1), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)
COMPILED = {}


def signature(values):
    return hashlib.sha256(values.tobytes()).hexdigest()


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patched', required=True, help='netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist of the start database')
    parser.add_argument('--registers', nargs='+', required=True, help='registers that the plan changes or adds')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_held')
    options = parser.parse_args()

    functions, inputs = read_functions(options.liberty)
    for pins in functions.values():
        for function in pins.values():
            if function is not None and function not in COMPILED:
                COMPILED[function] = compile_function(function)

    patched = Netlist(options.patched)
    layout = Netlist(options.layout)

    # Ring addresses that match the slice's own in half the samples, so that
    # the decodes behind a hit are exercised
    mask = np.zeros(WORDS, dtype=np.uint64)
    mask[::2] = np.uint64(2**64 - 1)
    correlated = [('ring_in_id', 'ring_id', mask)]
    new = Model(patched, functions, inputs, correlated)
    old = Model(layout, functions, inputs, correlated)

    report = open(options.report, 'w')

    # Registers by name and their next-state nets
    def registers(netlist):
        found = {}
        for instance, (master, pins) in netlist.instances.items():
            if SEQUENTIAL.match(master) and not master.startswith('ICG') and 'D' in pins:
                found[instance] = pins['D'][0]
        return found

    new_registers = registers(patched)
    old_registers = registers(layout)

    changed = []
    for register, net in sorted(new_registers.items()):
        if register not in old_registers:
            changed.append(register)
            continue
        if signature(new.value(net)) != signature(old.value(old_registers[register])):
            changed.append(register)
    missing = sorted(set(old_registers) - set(new_registers))
    print(f'registers: {len(new_registers)} patched, {len(old_registers)} in the layout', file=report)
    print(f'changed or new: {" ".join(changed)}', file=report)
    if missing:
        print(f'in the layout only: {" ".join(missing)}', file=report)

    planned = set()
    for pattern in options.registers:
        regex = re.compile('^' + re.escape(pattern).replace(r'\*', '.*') + '$')
        planned |= {register for register in new_registers if regex.match(register)}
    unplanned = sorted(set(changed) - planned)
    unchanged = sorted(planned - set(changed))
    if unplanned or missing:
        print(f'FAIL registers changed beyond the plan: {" ".join(unplanned + missing)}', file=report)
        report.close()
        raise SystemExit('registers changed beyond the plan, see ' + options.report)
    if unchanged:
        print(f'planned but unchanged: {" ".join(unchanged)}', file=report)

    # Layout nets by function; tie nets only for constants
    by_signature = {}
    for net in list(old.driver) + list(old.leaf_key):
        values = old.value(net)
        key = signature(values)
        if not values.any() or (~values).any() == False:
            continue
        # A port's own net is never tapped: its buffer's net serves instead
        if net.split('[')[0] in layout.ports:
            continue
        fanout = len(old.loads.get(net, []))
        best = by_signature.get(key)
        if best is None or fanout < best[1]:
            by_signature[key] = (net, fanout)

    # Copy each cone back to the first net that the layout has
    copied = {}
    mapped = {}
    order = []

    def resolve(net):
        if net in mapped:
            return mapped[net]
        if net.startswith('const:'):
            mapped[net] = net
            return net
        values = new.value(net)
        key = signature(values)
        sparse = not values.any() or not (~values).any()
        if not sparse and key in by_signature and net not in new_register_outputs:
            mapped[net] = by_signature[key][0]
            return mapped[net]
        if key in new_leaf_signature and net != new_leaf_signature[key]:
            mapped[net] = resolve(new_leaf_signature[key])
            return mapped[net]
        if net in new.leaf_key:
            leaf = new.leaf_key[net]
            if leaf.startswith('reg:'):
                register = leaf.split(':')[1]
                if register in old_registers:
                    # An unchanged register that the layout has: its output net there
                    for instance, (master, pins) in layout.instances.items():
                        pass
                mapped[net] = ('register', register, leaf.split(':')[2])
                return mapped[net]
            raise SystemExit(f'no layout net for input {leaf}')
        instance, pin = new.driver[net]
        master, pins = patched.instances[instance]
        name = f'{options.prefix}_{len(order)}'
        copied[instance] = name
        order.append(instance)
        mapped[net] = ('copy', name, pin)
        for input_pin, bits in pins.items():
            if input_pin in functions[master]:
                continue
            resolve(bits[0])
        return mapped[net]

    new_register_outputs = set()
    for register in changed:
        master, pins = patched.instances[register]
        for pin, bits in pins.items():
            if pin in functions.get(master, {}) or pin not in inputs.get(master, []):
                for bit in bits:
                    if register not in old_registers:
                        new_register_outputs.add(bit)

    # A net that repeats a new register's output, through two inverters,
    # takes the output itself
    new_leaf_signature = {signature(new.value(net)): net for net in new_register_outputs}

    roots = {}
    for register in changed:
        roots[register] = resolve(new_registers[register])

    # Tcl for the layout session
    tcl = open(options.tcl, 'w')
    print('# ECO edits, written by eco/cone.py', file=tcl)

    def reference(target):
        if isinstance(target, str):
            if target.startswith('const:'):
                return f'[list const {target[-1]}]'
            return '[list net {' + target + '}]'
        kind, name, pin = target
        return f'[list {kind} {{{name}}} {pin}]'

    for register in changed:
        if register not in old_registers:
            master, pins = patched.instances[register]
            print(f'eco_register {{{register}}} {master}', file=tcl)
    for instance in order:
        master, pins = patched.instances[instance]
        print(f'eco_cell {copied[instance]} {master}', file=tcl)
    for instance in order:
        master, pins = patched.instances[instance]
        for pin, bits in pins.items():
            if pin in functions[master]:
                continue
            print(f'eco_connect {copied[instance]} {pin} {reference(mapped[bits[0]])}', file=tcl)
    for register in changed:
        master, pins = patched.instances[register]
        print(f'eco_connect {{{register}}} D {reference(roots[register])}', file=tcl)
    tcl.close()

    print(f'cells copied: {len(order)}', file=report)
    for instance in order:
        master, pins = patched.instances[instance]
        inputs_text = ' '.join(f'{pin}={mapped[bits[0]] if isinstance(mapped[bits[0]], str) else mapped[bits[0]][1]}'
                               for pin, bits in pins.items() if pin not in functions[master])
        print(f'  {copied[instance]:<14} {master:<22} from {instance}: {inputs_text}', file=report)
    cut = sorted({value for value in mapped.values() if isinstance(value, str) and not value.startswith('const:')})
    print(f'layout nets used: {len(cut)}', file=report)
    for net in cut:
        print(f'  {net}', file=report)
    report.close()


if __name__ == '__main__':
    sys.exit(main())
