"""Writes the netlist patch of the capacity-limit interrupt as a Tcl list for the layout ECO.

The new registers and the new output come from the synthesized patched RTL, each with the cone of
logic in front of it back to registers, ports and named cells, which the released top holds under
the same names. The two released outputs that change get one inserted gate each, fed by a small
decode of offset 0x024 written out below.
"""
import argparse
import glob
import re


def parse_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'^  (\S+) (\\\S+ |\S+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.group(1), match.group(2).strip().lstrip('\\'), match.group(3)
        if master in ('input', 'output', 'wire', 'module', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells[name] = (master, pins)
    return cells


def pin_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
                directions.setdefault(macro, {})
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
    return directions


class Cone:
    """Copies fan-in cones of the patched netlist. Cells of generated names are copied; a net driven
    by a register, a named cell or a port is a leaf that the released top already has."""

    def __init__(self, cells, directions, prefix):
        self.cells = cells
        self.directions = directions
        self.prefix = prefix
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
        self.copied = {}
        self.nets = {}
        self.order = []

    def reference(self, net):
        if net in ("1'b0", "1'h0"):
            return 'tie 0'
        if net in ("1'b1", "1'h1"):
            return 'tie 1'
        if net not in self.driver:
            return f'port {{{net}}}'
        name, pin = self.driver[net]
        if not re.fullmatch(r'_\d+_', name):
            return f'inst {{{name}}} {pin}'
        self.copy(name)
        return f'new {self.nets[net]}'

    def copy(self, name):
        if name in self.copied:
            return
        master, pins = self.cells[name]
        index = len(self.copied)
        self.copied[name] = f'{self.prefix}_{index}'
        for pin, net in pins.items():
            if self.directions[master].get(pin) == 'OUTPUT':
                self.nets[net] = f'{self.prefix}_net_{index}_{pin}'
        connections = []
        for pin, net in sorted(pins.items()):
            if self.directions[master].get(pin) == 'OUTPUT':
                connections.append((pin, f'new {self.nets[net]}'))
            else:
                connections.append((pin, self.reference(net)))
        self.order.append((self.copied[name], master, connections))


# OFFSET 0x024 IN THE RELEASED RESPONSE
# IRQ_ENABLE answers at 0x024, where release 1.1 gave an error. The term is an access in the idle
# state at exactly that offset, with the APB domain out of reset. PSLVERR is cut by it, and PRDATA[0]
# gains the register's value with it. The two inserted gates stand at the released nets.
STATE = ['inst {u_apb.state[0]$_DFFE_PP_} QN', 'inst {u_apb.state[1]$_DFFE_PP_} QN']
APB_RESET = 'inst {u_apb_reset.g_tap[0].u_select} Y'
IRQ_ENABLE = 'inst {u_apb.irq_enable$_DFFE_PP_} QN'
DECODE = [
    ('eco_irq_offset_low', 'OR5x1_ASAP7_75t_L', {'A': 'port {apb_paddr[0]}', 'B': 'port {apb_paddr[1]}',
        'C': 'port {apb_paddr[3]}', 'D': 'port {apb_paddr[4]}', 'E': 'port {apb_paddr[6]}'}),
    ('eco_irq_offset_high', 'OR5x1_ASAP7_75t_L', {'A': 'port {apb_paddr[7]}', 'B': 'port {apb_paddr[8]}',
        'C': 'port {apb_paddr[9]}', 'D': 'port {apb_paddr[10]}', 'E': 'port {apb_paddr[11]}'}),
    ('eco_irq_offset_zeros', 'NOR2x1_ASAP7_75t_L', {'A': 'new eco_irq_offset_low_y', 'B': 'new eco_irq_offset_high_y'}),
    ('eco_irq_offset_ones', 'AND4x1_ASAP7_75t_L', {'A': 'port apb_psel', 'B': 'port apb_penable',
        'C': 'port {apb_paddr[2]}', 'D': 'port {apb_paddr[5]}'}),
    ('eco_irq_idle', 'AND3x1_ASAP7_75t_L', {'A': STATE[0], 'B': STATE[1], 'C': APB_RESET}),
    ('eco_irq_hit_n', 'NAND3x1_ASAP7_75t_L', {'A': 'new eco_irq_offset_ones_y', 'B': 'new eco_irq_offset_zeros_y',
        'C': 'new eco_irq_idle_y'}),
    ('eco_irq_read', 'NOR2x1_ASAP7_75t_L', {'A': 'new eco_irq_hit_n_y', 'B': IRQ_ENABLE}),
]
INSERTED = [
    ('eco_irq_pslverr', 'AND2x2_ASAP7_75t_L', 'apb_pslverr', 'A', {'B': 'new eco_irq_hit_n_y'}),
    ('eco_irq_prdata', 'OR2x2_ASAP7_75t_L', 'apb_prdata[0]', 'A', {'B': 'new eco_irq_read_y'}),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='synthesized patched RTL')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--register', action='append', required=True, help='new register, by name')
    parser.add_argument('--output', action='append', required=True, help='new output port')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in glob.glob(pattern)]
    cells = parse_netlist(args.netlist)
    cone = Cone(cells, pin_directions(lefs), 'eco_irq')

    # NEW REGISTERS
    registers = []
    for name in args.register:
        if name not in cells:
            raise SystemExit(f'register {name} is not in {args.netlist}')
        master, pins = cells[name]
        registers.append((name, {'D': cone.reference(pins['D'])}))

    # NEW OUTPUTS
    outputs = []
    for port in args.output:
        outputs.append((port, cone.reference(port)))

    with open(args.out, 'w') as file:
        file.write(f'# Generated by flow/irq/patch.py from {args.netlist}\n')
        file.write('set eco_cells {\n')
        for name, master, connections in cone.order:
            pins = ' '.join(f'{pin} {{{ref}}}' for pin, ref in connections)
            file.write(f'  {{{name} {master} {{{pins}}}}}\n')
        for name, master, pins in DECODE:
            connections = ' '.join(f'{pin} {{{ref}}}' for pin, ref in pins.items())
            file.write(f'  {{{name} {master} {{{connections} Y {{new {name}_y}}}}}}\n')
        file.write('}\n')
        file.write('set eco_inserted {\n')
        for name, master, port, cut_pin, pins in INSERTED:
            connections = ' '.join(f'{pin} {{{ref}}}' for pin, ref in pins.items())
            file.write(f'  {{{name} {master} {{{port}}} {cut_pin} {{{connections}}}}}\n')
        file.write('}\n')
        file.write('set eco_registers {\n')
        for name, pins in registers:
            file.write(f'  {{{{{name}}} {{{pins["D"]}}}}}\n')
        file.write('}\n')
        file.write('set eco_outputs {\n')
        for port, ref in outputs:
            file.write(f'  {{{port} {{{ref}}}}}\n')
        file.write('}\n')
    print(f'{len(cone.order)} cells copied for {len(registers)} registers and {len(outputs)} outputs')


if __name__ == '__main__':
    main()
