#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S)")
PORT_DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', re.S)


def fail(message):
    print(f'scan shift: FAIL {message}')
    sys.exit(1)


def tokens(text):
    return [match.group(1) for match in TOKEN.finditer(text)]


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.aliases = []


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


def bits(expression, widths):
    """Net bits of a connection, most significant first."""
    if not expression:
        return []
    if expression[0] == '{':
        out = []
        depth = 0
        part = []
        for token in expression[1:-1]:
            if token == ',' and depth == 0:
                out += bits(part, widths)
                part = []
                continue
            depth += token in '{[' and 1 or 0
            depth -= token in '}]' and 1 or 0
            part.append(token)
        return out + bits(part, widths)
    name = plain(expression[0])
    if re.match(r"\d+'", name):
        base_width, value = name.split("'")
        digits = bin(int(value[1:], {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]))[2:].zfill(int(base_width))
        return [f'constant {digit}' for digit in digits]
    if len(expression) >= 4 and expression[1] == '[':
        if expression[3] == ':':
            high, low = int(expression[2]), int(expression[4])
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [f'{name}[{expression[2]}]']
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r'\bmodule\s+(\\\S+|\w+)\s*(#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule\b', text, re.S):
            module = Module(plain(match.group(1)))
            header = match.group(3)
            body = match.group(4)
            if re.search(r'\b(input|output)\b', header):
                # ANSI header, as in the memory models
                direction = width = None
                for item in header.split(','):
                    declaration = PORT_DECLARATION.match(item)
                    if declaration:
                        direction = declaration.group(1)
                        width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                        name = declaration.group(5).split()[-1]
                    else:
                        name = item.split()[-1]
                    module.ports[plain(name)] = direction
                    module.order.append(plain(name))
                    if width:
                        module.widths[plain(name)] = width
            for statement in body.split(';'):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = PORT_DECLARATION.match(statement)
                if declaration:
                    for name in declaration.group(5).split(','):
                        name = plain(name.strip())
                        module.ports[name] = declaration.group(1)
                        if name not in module.order:
                            module.order.append(name)
                        if declaration.group(2):
                            module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    continue
                words = tokens(statement)
                if words[0] in ('wire', 'reg', 'supply0', 'supply1', 'tri'):
                    if len(words) > 1 and words[1] == '[':
                        for name in ' '.join(words[6:]).split(','):
                            module.widths[plain(name.strip())] = (int(words[2]), int(words[4]))
                    continue
                if words[0] == 'assign':
                    equals = words.index('=')
                    left = bits(words[1:equals], module.widths)
                    right = bits(words[equals + 1:], module.widths)
                    module.aliases += list(zip(left, right))
                    continue
                if words[0] in ('always', 'initial', 'if', 'else', 'begin', 'end', 'parameter', 'localparam', 'integer', 'genvar', 'generate', 'endgenerate'):
                    continue
                if len(words) >= 3 and words[2] == '(':
                    master, instance = plain(words[0]), plain(words[1])
                    connections = {}
                    position = 3
                    while position < len(words) and words[position] == '.':
                        pin = plain(words[position + 1])
                        depth = 0
                        end = position + 2
                        while True:
                            if words[end] == '(':
                                depth += 1
                            elif words[end] == ')':
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        connections[pin] = words[position + 3:end]
                        position = end + 1
                        if position < len(words) and words[position] == ',':
                            position += 1
                    module.instances.append((master, instance, connections))
            modules[module.name] = module
    return modules


class Graph:
    """Scan path view of one module: the loads of every net bit, with aliases merged."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.pins = {}
        self.drivers = {}
        for master, instance, connections in module.instances:
            target = modules.get(master)
            for pin, expression in connections.items():
                pin_bits = bits(expression, module.widths)
                if target is not None and pin in target.widths:
                    high, low = target.widths[pin]
                    step = -1 if high >= low else 1
                    names = [f'{pin}[{index}]' for index in range(high, low + step, step)]
                else:
                    names = [pin] if len(pin_bits) == 1 else [f'{pin}[{index}]' for index in range(len(pin_bits) - 1, -1, -1)]
                for name, net in zip(names, pin_bits):
                    net = self.find(net)
                    self.pins[(instance, name)] = net
                    if target is not None and target.ports.get(name.split('[')[0]) == 'output':
                        self.drivers[net] = (master, instance, name)
                    else:
                        self.loads.setdefault(net, []).append((master, instance, name))
        self.outputs = {}
        for name, direction in module.ports.items():
            if direction != 'output':
                continue
            for bit in bits([name], module.widths):
                self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


def scan_loads(graph, net, modules, seen, inverted=False):
    found = []
    for master, instance, pin in graph.loads.get(net, []):
        if master.startswith('SDF') and pin == 'SI':
            found.append(('flop', instance, None, inverted))
        elif master.startswith('DFFASRHQN') and pin == 'D':
            # a reset synchronizer stage shifts through its functional D input
            found.append(('flop', instance, None, inverted))
        elif master.startswith('NAND2') and instance.endswith('u_scan_mux') and pin == 'B' and instance not in seen:
            # the scan mux of a reset synchronizer, scan_en high, inverts the scan data
            seen.add(instance)
            found += scan_loads(graph, graph.pins[(instance, 'Y')], modules, seen, not inverted)
        elif re.match(r'D[HL]L', master) and pin == 'D':
            found.append(('latch', instance, None, inverted))
        elif re.match(r'(BUF|HB|INV|CKINV)', master) and pin == 'A' and instance not in seen:
            seen.add(instance)
            flip = master.startswith(('INV', 'CKINV'))
            found += scan_loads(graph, graph.pins[(instance, 'Y')], modules, seen, inverted ^ flip)
        elif master in modules and pin.startswith('scan_in'):
            found.append(('block', instance, pin, inverted))
    for port in graph.outputs.get(net, []):
        if port.startswith('scan_out'):
            found.append(('port', port, None, inverted))
    return found


def clock_inverted(graphs, context, net, label):
    """Whether a clock pin sees the shift clock inverted, walking back to a clock mux or a port."""
    inverted = False
    context = list(context)
    while True:
        name, instance = context[-1]
        graph = graphs[name]
        net = graph.find(net)
        driver = graph.drivers.get(net)
        if driver is None:
            port_bits = [bit for port, direction in graph.module.ports.items() if direction == 'input'
                         for bit in bits([port], graph.module.widths) if graph.find(bit) == net]
            if not port_bits:
                fail(f'{label}: clock net {net} in {name} has no driver')
            if len(context) == 1:
                return inverted
            context.pop()
            net = graphs[context[-1][0]].pins[(instance, port_bits[0])]
            continue
        master, driver_instance, pin = driver
        if re.match(r'(BUF|HB)', master):
            net = graph.pins[(driver_instance, 'A')]
        elif re.match(r'(INV|CKINV)', master):
            inverted = not inverted
            net = graph.pins[(driver_instance, 'A')]
        elif master.startswith('ICG'):
            net = graph.pins[(driver_instance, 'CLK')]
        elif master in graphs:
            context.append((master, driver_instance))
            net = pin
        elif re.match(r'(AO|OA|AND|OR|MAJ)\d', master):
            return inverted
        elif re.match(r'(AOI|OAI|NAND|NOR)\d', master):
            return not inverted
        else:
            fail(f'{label}: clock of the chain passes {master} {driver_instance}, which this check cannot resolve')


def next_edge(time, phase):
    """First time after time that is phase modulo the 10-unit shift period."""
    return time + ((phase - time) % 10 or 10)


def trace(graphs, modules, context, start_net, time, label):
    """Walk one chain from a net to a scan_out port of the innermost module in context."""
    name = context[-1][0]
    graph = graphs[name]
    masters = {instance: master for master, instance, _ in graph.module.instances}
    net = graph.find(start_net)
    flops = inversions = latches = 0
    segments = {}
    visited = set()
    while True:
        loads = scan_loads(graph, net, modules, set())
        if len(loads) != 1:
            where = ', '.join(load[1] for load in loads) or 'nothing'
            fail(f'{label}: net {net} in {name} reaches {len(loads)} scan loads instead of one ({where})')
        kind, instance, pin, inverted = loads[0]
        inversions += inverted
        if kind == 'port':
            return flops, inversions, latches, instance, time, segments
        if (instance, pin) in visited:
            fail(f'{label}: the chain loops at {instance} in {name}')
        visited.add((instance, pin))
        if kind in ('flop', 'latch'):
            clock = clock_inverted(graphs, context, graph.pins[(instance, 'CLK')], label)
            falling = masters[instance].startswith(('SDFL', 'DHL')) != clock
        if kind == 'flop':
            flops += 1
            inversions += 1
            if masters[instance].startswith('DFFASRHQN'):
                match = re.search(r'^(.*?)/?stage\\?\[(\d+)\\?\]', instance)
                segment, index = (match.group(1), int(match.group(2))) if match else (instance, -1)
                segments.setdefault(segment, []).append(index)
            time = next_edge(time, 0 if falling else 5)
            net = graph.pins.get((instance, 'QN'))
        elif kind == 'latch':
            # transparent while its clock is low (DLL) or high (DHL)
            latches += 1
            open_low = not falling
            if (time % 10 < 5) != open_low:
                time = next_edge(time, 0 if open_low else 5)
            net = graph.pins.get((instance, 'Q'))
        else:
            inner = trace(graphs, modules, context + [(masters[instance], instance)], pin, time, f'{label} in {instance}')
            flops += inner[0]
            inversions += inner[1]
            latches += inner[2]
            time = inner[4]
            for segment, stages in inner[5].items():
                segments[f'{instance}/{segment}'] = stages
            net = graph.pins.get((instance, inner[3]))
        if net is None:
            fail(f'{label}: {instance} in {name} has an unconnected chain output')
        net = graph.find(net)


def prepare(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f'module {arguments.top} is not in {" ".join(arguments.netlist)}')
    graphs = {name: Graph(module, modules) for name, module in modules.items() if module.instances}
    missing = sorted({master for graph in graphs.values() for master, _, _ in graph.module.instances} - set(modules))
    if missing:
        fail(f'no model for {", ".join(missing[:10])}')
    top = modules[arguments.top]
    if 'scan_in' not in top.widths or 'scan_out' not in top.widths:
        fail(f'{arguments.top} has no scan_in and scan_out buses')
    chains = top.widths['scan_in'][0] + 1

    # The testbench drives scan_in 2 units into the low phase, the clock rises at 5 and falls at 10,
    # and scan_out is sampled at 4. A falling-edge flop right after a rising-edge one takes its bit
    # half a period later, so it adds no shift cycle.
    lengths = []
    parities = []
    flop_counts = []
    for chain in range(chains):
        flops, inversions, latches, end, time, segments = trace(graphs, modules, [(arguments.top, None)],
                                                                f'scan_in[{chain}]', 2, f'chain {chain}')
        if end != f'scan_out[{chain}]':
            fail(f'chain {chain}: scan_in[{chain}] reaches {end}')
        if flops == 0:
            fail(f'chain {chain}: no scan flop between scan_in[{chain}] and scan_out[{chain}]')
        length = (time - 4) // 10 + 1
        print(f'scan shift: chain {chain} traced, {flops} flops, {latches} lockup latches, shifts in {length} cycles')
        for segment, stages in segments.items():
            order = 'in order' if stages == list(range(len(stages))) else 'in the order ' + ' '.join(map(str, stages))
            print(f'scan shift: chain {chain} passes reset synchronizer {segment}, {len(stages)} stages {order}')
        lengths.append(length)
        parities.append(inversions % 2)
        flop_counts.append(flops)

    def scan_flops(name):
        return sum(1 if master.startswith(('SDF', 'DFFASRHQN')) else scan_flops(master) if master in graphs else 0
                   for master, _, _ in modules[name].instances)

    on_chains = sum(flop_counts)
    in_netlist = scan_flops(arguments.top)
    if on_chains != in_netlist:
        fail(f'{in_netlist} scan flops in the netlist, {on_chains} of them on the chains')

    # Every bit of the compared window has passed through every flop of its chain once.
    cycles = 2 * max(lengths) + arguments.extra
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    with open(f'{arguments.work}/pattern.mem', 'w') as out:
        for row in pattern:
            out.write(''.join(str(bit) for bit in reversed(row)) + '\n')
    with open(f'{arguments.work}/chains.json', 'w') as out:
        json.dump({'lengths': lengths, 'parities': parities, 'pattern': pattern}, out)

    # testbench, every input not named below is held low
    driven = {'scan_clk': 'clock', 'test_mode': "1'b1", 'scan_en': "1'b1", 'scan_in': 'scan_in_drive'}
    for name in arguments.follow:
        driven[name] = 'clock'
    connections = []
    for name in top.order:
        if top.ports[name] == 'input':
            width = top.widths.get(name)
            zero = f"{abs(width[0] - width[1]) + 1}'b0" if width else "1'b0"
            connections.append(f'    .{name}({driven.get(name, zero)})')
        elif name == 'scan_out':
            connections.append(f'    .{name}(scan_out_seen)')
        else:
            connections.append(f'    .{name}()')
    with open(f'{arguments.work}/scan_shift_tb.v', 'w') as out:
        out.write(f'''module scan_shift_tb;

  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in_drive = {chains}'b0;
  wire [{chains - 1}:0] scan_out_seen;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer capture;

  {arguments.top} u_dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{arguments.work}/pattern.mem", pattern);
    capture = $fopen("{arguments.work}/capture.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #2 scan_in_drive = pattern[cycle];
      #2 $fwrite(capture, "%b\\n", scan_out_seen);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(capture);
    $finish;
  end

endmodule
''')
    print(f'scan shift: {chains} chains, {cycles} shift cycles')


def check(arguments):
    with open(f'{arguments.work}/chains.json') as handle:
        expected = json.load(handle)
    lengths, parities, pattern = expected['lengths'], expected['parities'], expected['pattern']
    chains = len(lengths)
    try:
        with open(f'{arguments.work}/capture.txt') as handle:
            rows = [line.strip() for line in handle if line.strip()]
    except OSError:
        fail('no capture from the simulation')
    if len(rows) != len(pattern):
        fail(f'the simulation captured {len(rows)} of {len(pattern)} shift cycles')
    if any(len(row) != chains or set(row) - set('01xzXZ') for row in rows):
        fail('unreadable capture line')

    failures = 0
    for chain in range(chains):
        seen = [row[chains - 1 - chain] for row in rows]
        length = lengths[chain]
        unknown = [cycle for cycle in range(length, len(rows)) if seen[cycle] not in '01']
        wrong = [cycle for cycle in range(length, len(rows))
                 if seen[cycle] in '01' and int(seen[cycle]) != pattern[cycle - length][chain] ^ parities[chain]]
        if not unknown and not wrong:
            print(f'scan shift: chain {chain} passes, {length} shift cycles, {len(rows) - length} bits compared')
            continue
        failures += 1
        if unknown:
            print(f'scan shift: chain {chain} FAIL, {len(unknown)} unknown bits, the first at shift cycle {unknown[0]} ({seen[unknown[0]]})')
        if wrong:
            print(f'scan shift: chain {chain} FAIL, {len(wrong)} wrong bits, the first at shift cycle {wrong[0]}')
        # shift length that the capture shows, if any
        for lag in range(1, len(rows)):
            window = [cycle for cycle in range(lag, len(rows)) if seen[cycle] in '01']
            if len(window) < 32:
                break
            for parity in (0, 1):
                if all(int(seen[cycle]) == pattern[cycle - lag][chain] ^ parity for cycle in window):
                    print(f'scan shift: chain {chain} shifts in {lag} cycles, traced {length}')
                    break
            else:
                continue
            break
    if failures:
        fail(f'{failures} of {chains} chains')
    print(f'scan shift: PASS, {chains} chains')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    setup = commands.add_parser('prepare')
    setup.add_argument('--top', required=True)
    setup.add_argument('--work', required=True)
    setup.add_argument('--follow', action='append', default=[], help='input that carries the shift clock as well')
    setup.add_argument('--seed', type=int, default=1)
    setup.add_argument('--extra', type=int, default=64)
    setup.add_argument('netlist', nargs='+')
    result = commands.add_parser('check')
    result.add_argument('--work', required=True)
    arguments = parser.parse_args()
    if arguments.command == 'prepare':
        prepare(arguments)
    else:
        check(arguments)


if __name__ == '__main__':
    main()
