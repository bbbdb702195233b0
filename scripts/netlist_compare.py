"""Compare the connectivity of two gate-level netlists of the same design.

Every input pin of every instance that exists in both netlists must be driven by the same driver
(instance and pin, or port) in both, once the non-inverting buffers (BUF*) that exist only in the
second netlist are looked through. Instances new in the second netlist must all be such buffers;
a cell whose master changed is listed. Exit status 1 on any difference or on a new cell that is
not a buffer. Used to show that an ECO changed nothing but buffering and sizing.

Usage: python3 scripts/netlist_compare.py REFERENCE.v NEW.v
"""
import re, sys
def parse(path):
    insts = {}
    txt = open(path).read()
    body = txt[txt.index(');', txt.index('module ')) + 2:]
    for m in re.finditer(r'^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);', body, re.S | re.M):
        cell, name, conns = m.group(1), m.group(2).strip(), m.group(3)
        if cell in ('wire', 'input', 'output', 'assign', 'inout'):
            continue
        pins = {}
        for pm in re.finditer(r'\.(\w+)\(\s*(\\\S+ |[^)\s]+)\s*\)', conns):
            pins[pm.group(1)] = pm.group(2).strip()
        insts[name] = (cell, pins)
    assigns = re.findall(r'assign\s+(\S+)\s*=\s*(\S+);', body)
    return insts, assigns
a, aa = parse(sys.argv[1]); b, ba = parse(sys.argv[2])
print("instances", len(a), len(b), "assigns", len(aa), len(ba))
OUT = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}
def base(cell):
    # the function of a standard cell without its drive strength and threshold voltage
    return re.sub(r'x[p0-9]+f?_ASAP7_75t_[A-Z]+$', '', cell)
def drivers(insts):
    d = {}
    for n, (c, pins) in insts.items():
        for p, net in pins.items():
            if p in OUT or p.startswith('rd_out'):
                d[net] = (n, p)
    return d
da, db = drivers(a), drivers(b)
new = {n for n in b if n not in a}
newcells = {}
for n in new:
    newcells[b[n][0]] = newcells.get(b[n][0], 0) + 1
print("new instances by cell:", newcells)
bad_new = [n for n in new if not b[n][0].startswith('BUF')]
print("new instances that are not buffers:", len(bad_new), bad_new[:5])
def root(net, d, insts):
    seen = 0
    while net in d and d[net][0] in new and seen < 100:
        net = insts[d[net][0]][1]['A']; seen += 1
    return d.get(net, ('PORT_OR_UNDRIVEN', net))
diff = 0; ex = []
for n, (c, pins) in a.items():
    if n not in b:
        diff += 1; ex.append(('removed', n)); continue
    cb, pinsb = b[n]
    if cb != c:
        if base(cb) != base(c):
            diff += 1
        ex.append(('resized', n, c, cb))
    for p, net in pins.items():
        if p in OUT or p.startswith('rd_out'):
            continue
        ra = da.get(net, ('PORT_OR_UNDRIVEN', net))
        if p not in pinsb:
            diff += 1; ex.append(('pin missing', n, p)); continue
        rb = root(pinsb[p], db, b)
        if ra != rb:
            diff += 1
            if len(ex) < 40: ex.append(('driver', n, p, ra, rb))
print("differences:", diff)
for e in ex[:40]: print(e)
resized = sum(1 for e in ex if e[0] == 'resized')
print('resized cells:', resized)
if diff or bad_new:
    print('netlist_compare: FAIL')
    sys.exit(1)
print('netlist_compare: pass')
