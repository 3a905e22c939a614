#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py  Hold buffers of a routed DEF by the pins they feed
# ----------------------------------------------------------------------------

import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: hold_classes.py DEF")
def_file = sys.argv[1]
comps = {}
nets = {}
section = None
cur = None
with open(def_file) as f:
    for line in f:
        s = line.strip()
        if s.startswith('COMPONENTS'): section = 'C'; continue
        if s.startswith('END COMPONENTS'): section = None; continue
        if s.startswith('NETS'): section = 'N'; continue
        if s.startswith('END NETS'): section = None; continue
        if section == 'C' and s.startswith('- '):
            p = s.split(); comps[p[1].replace("\\", "")] = p[2]
        elif section == 'N':
            if s.startswith('- '):
                p = s.split(); cur = p[1]; nets[cur] = []
                s = ' '.join(p[2:])
            if cur is not None:
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', s.split('+')[0] if '+' in s else s):
                    nets[cur].append((inst.replace('\\', ''), pin))
                if '+' in s or s.endswith(';'):
                    cur = None if s.endswith(';') or '+ ROUTED' in s or '+ USE' in s else cur
# pin -> net, driver per net
inst_out = {}
sinks = {}
for n, pins in nets.items():
    for inst, pin in pins:
        if inst != 'PIN' and pin in ('Y', 'QN', 'Q'):
            inst_out[inst] = n
    sinks[n] = [(i, p) for i, p in pins if not (i != 'PIN' and p in ('Y', 'QN', 'Q'))]
hold = [i for i in comps if re.match(r'hold\d+$', i)]
count = collections.Counter()
def classify(inst, pin):
    m = comps.get(inst, 'PORT')
    if inst == 'PIN': return 'output port ' + re.sub(r'\[\d+\]', '', pin)
    if m == 'seaway_part': return 'partition input ' + re.sub(r'\[\d+\]', '', pin).split('_')[0] + '_'
    if m.startswith('SDF') and pin == 'SI': return 'scan in (SI)'
    if m.startswith('SDF') and pin == 'SE': return 'scan enable'
    if m.startswith('SDF') or m.startswith('DFF') or m.startswith('DLL') or m.startswith('DHL'):
        return 'register ' + pin + ' ' + re.sub(r'[\d\[\]$_.]+', '*', inst)[:30]
    return 'logic ' + m.split('_')[0]
for h in hold:
    n = inst_out.get(h)
    if n is None: count['unconnected'] += 1; continue
    seen = set(); stack = [n]; classes = set()
    while stack:
        net = stack.pop()
        if net in seen: continue
        seen.add(net)
        for inst, pin in sinks.get(net, []):
            if re.match(r'hold\d+$', inst) or comps.get(inst, '').startswith(('HB', 'BUF')) and inst.startswith(('hold', 'rebuffer', 'split')):
                if inst in inst_out: stack.append(inst_out[inst])
            else:
                classes.add(classify(inst, pin))
    key = ' | '.join(sorted(classes))[:90]
    count[key] += 1
total = sum(count.values())
print(f"{total} hold buffers")
for k, v in count.most_common(40):
    print(f"{v:6d}  {k}")
