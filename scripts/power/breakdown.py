"""Clock power breakdown: joins the sign-off power table (instances.tsv)
with the clock tree table (tree_table.tcl) and splits the clock network's
power by kind of cell, by size and by tree level, and each net's switching
power by the capacitance that it charges."""
import collections, re, sys
tree_file, inst_file = sys.argv[1], sys.argv[2]
power = {}
for line in open(inst_file):
    f = line.rstrip('\n').split('\t')
    if f[0] == 'instance': continue
    power[f[0]] = [float(x) for x in f[2:6]]
rows = []
for line in open(tree_file):
    f = line.rstrip('\n').split('\t')
    if f[0] == 'instance': head = f; continue
    r = dict(zip(head, f))
    r['name'] = r['instance'].replace('\\', '')
    r['p'] = power[r['name']]
    rows.append(r)
def kind(r):
    n, m = r['name'], r['master']
    if n.startswith('clkload'): return 'dummy load'
    if n.startswith('clk_cfg_delay'): return 'clk_cfg delay chain'
    if n.startswith('clk_sink_buffer'): return 'sink buffer (after tree)'
    if n.startswith('delaybuf'): return 'delay buffer (balancing)'
    if 'gcp' in m: return 'clock gate'
    if n.startswith('clkbuf_leaf'): return 'leaf buffer'
    if n.startswith('wire'): return 'wire repair buffer'
    if re.match(r'clkbuf_\d+_\d+__f', n): return 'last tree level'
    if re.match(r'clkbuf_\d+_\d+_\d+_', n): return 'upper tree levels'
    if re.match(r'clkbuf_\d+_', n): return 'branch root'
    return 'other ' + n
V2F = 1.2 ** 2 * (1 / 7.0e-9)
table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
for r in rows:
    k = (kind(r), r['master'])
    t = table[k]
    t[0] += 1; t[1] += r['p'][0]; t[2] += r['p'][1]; t[3] += r['p'][3]
    t[4] += float(r['pin_ff']); t[5] += float(r['wire_ff'])
print(f"{'kind':28s} {'master':16s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'total mW':>9s} {'pin pF':>7s} {'wire pF':>7s}")
tot = [0.0] * 5
for k, t in sorted(table.items(), key=lambda x: -x[1][3]):
    print(f"{k[0]:28s} {k[1]:16s} {t[0]:6d} {t[1]*1e3:9.3f} {t[2]*1e3:9.3f} {t[3]*1e3:9.3f} {t[4]/1e3:7.2f} {t[5]/1e3:7.2f}")
    for i in range(5): tot[i] += t[i + 1] if i < 3 else t[i + 1]
print(f"{'all':45s} {tot[0]*1e3:9.3f} {tot[1]*1e3:9.3f} {tot[2]*1e3:9.3f} {tot[3]/1e3:7.2f} {tot[4]/1e3:7.2f}")
by_kind = collections.defaultdict(lambda: [0, 0.0])
for r in rows:
    by_kind[kind(r)][0] += 1; by_kind[kind(r)][1] += r['p'][3]
print()
for k, v in sorted(by_kind.items(), key=lambda x: -x[1][1]):
    print(f"{k:28s} {v[0]:6d} {v[1]*1e3:8.3f} mW")
# by level
print()
lv = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
for r in rows:
    if r['name'].startswith('clkload'): continue
    l = int(r['level']); lv[l][0] += 1; lv[l][1] += r['p'][3]; lv[l][2][kind(r)] += 1
for l in sorted(lv):
    print(f"level {l:2d}: {lv[l][0]:5d} cells {lv[l][1]*1e3:7.3f} mW  " + ", ".join(f"{k} {c}" for k, c in lv[l][2].most_common()))
# loads on the clock nets: where the switched capacitance sits
print()
regs = sum(int(r['regs']) for r in rows); srams = sum(int(r['srams']) for r in rows)
gates = sum(int(r['gates']) for r in rows); bufs = sum(int(r['buffers']) for r in rows)
pin = sum(float(r['pin_ff']) for r in rows); wire = sum(float(r['wire_ff']) for r in rows)
print(f"clock net loads: {regs} register clock pins, {srams} SRAM clock pins, {gates} clock gates, {bufs} buffers and dummy loads; pin {pin/1e3:.2f} pF, wire {wire/1e3:.2f} pF")
sw = sum(r['p'][1] for r in rows)
print(f"switching {sw*1e3:.3f} mW = {sw/V2F*1e12:.2f} pF at full clock activity")
