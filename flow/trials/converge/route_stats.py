"""Routed nets of a DEF: detours against half-perimeter, and each layer's
capacitance and resistance per micron fitted against a SPEF.

usage: route_stats.py detours DEF [MIN_UM]
       route_stats.py fit DEF SPEF [MIN_UM]
"""
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def parse_def(path):
    comps, nets, dbu, sec, cur = {}, {}, 1000, None, None
    with open(path) as f:
        for line in f:
            s = line.strip()
            if s.startswith('UNITS DISTANCE MICRONS'):
                dbu = int(s.split()[3])
            elif s.startswith('COMPONENTS '):
                sec = 'C'
            elif s.startswith('NETS '):
                sec = 'N'
            elif s.startswith('END ') or s.startswith('SPECIALNETS'):
                sec = None
            elif sec == 'C':
                m = re.match(r'- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', s)
                if m:
                    comps[m.group(1)] = (int(m.group(3)), int(m.group(4)))
            elif sec == 'N':
                if s.startswith('- '):
                    cur = s.split()[1]
                    nets[cur] = {'pins': re.findall(r'\( (\S+) (\S+) \)', s), 'layers': {}, 'vias': 0}
                    continue
                if cur is None:
                    continue
                if s.startswith('( '):
                    nets[cur]['pins'] += re.findall(r'\( (\S+) (\S+) \)', s)
                    continue
                m = re.match(r'(?:\+ ROUTED|NEW) (\S+)', s)
                if m:
                    xy = []
                    for x, y in POINT.findall(s):
                        xy.append((int(x) if x != '*' else xy[-1][0], int(y) if y != '*' else xy[-1][1]))
                    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(xy, xy[1:])) / dbu
                    layer = nets[cur]['layers']
                    layer[m.group(1)] = layer.get(m.group(1), 0.0) + length
                    if re.search(r'Via\d', s):
                        nets[cur]['vias'] += 1
    for name, net in nets.items():
        xs = [comps[c][0] for c, p in net['pins'] if c in comps]
        ys = [comps[c][1] for c, p in net['pins'] if c in comps]
        net['hpwl'] = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu if len(xs) > 1 else None
        net['length'] = sum(net['layers'].values())
    return nets


def parse_spef(path):
    names, caps, res = {}, {}, {}
    sec, cur = None, None
    with open(path) as f:
        for line in f:
            s = line.strip()
            if s.startswith('*NAME_MAP'):
                sec = 'map'
                continue
            if s.startswith('*D_NET'):
                sec = None
                _, key, total = s.split()[:3]
                cur = names.get(key, key)
                caps[cur] = float(total)
                res[cur] = 0.0
                continue
            if s.startswith('*RES'):
                sec = 'res'
                continue
            if s.startswith('*CAP') or s.startswith('*CONN') or s.startswith('*END'):
                sec = None if not s.startswith('*NAME_MAP') else sec
                continue
            if sec == 'map' and re.match(r'\*\d+ ', s):
                key, name = s.split()[:2]
                names[key] = name
            elif sec == 'res' and s:
                res[cur] += float(s.split()[3])
    return caps, res


def main():
    mode, defp = sys.argv[1], sys.argv[2]
    nets = parse_def(defp)
    if mode == 'detours':
        lmin = float(sys.argv[3]) if len(sys.argv) > 3 else 300
        rows = sorted(((n['length'] - n['hpwl'], n['length'], n['hpwl'], k, n['layers'])
                       for k, n in nets.items() if n['hpwl'] is not None and n['length'] >= lmin), reverse=True)
        print(f"signal nets routed over {lmin:.0f} um: {len(rows)}")
        for lim in (300, 500, 1000):
            print(f"  longer than their half-perimeter by over {lim} um: {sum(1 for r in rows if r[0] > lim)}")
        print(f"{'extra':>7} {'routed':>7} {'hpwl':>6}  net  (um on each layer)")
        for r in rows[:40]:
            print(f"{r[0]:7.0f} {r[1]:7.0f} {r[2]:6.0f}  {r[3]}  " + ' '.join(f"{k}:{v:.0f}" for k, v in sorted(r[4].items()) if v >= 1))
        return
    import numpy as np
    caps, res = parse_spef(sys.argv[3])
    lmin = float(sys.argv[4]) if len(sys.argv) > 4 else 200
    layers = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
    rows, yc, yr = [], [], []
    for k, n in nets.items():
        key = k.replace('\\', '')
        key2 = k
        c = caps.get(key2, caps.get(key))
        if c is None or n['length'] < lmin:
            continue
        rows.append([n['layers'].get(l, 0.0) for l in layers] + [n['vias']])
        yc.append(c)
        yr.append(res.get(key2, res.get(key, 0.0)))
    a = np.array(rows)
    cfit, *_ = np.linalg.lstsq(a[:, :4], np.array(yc), rcond=None)
    rfit, *_ = np.linalg.lstsq(a, np.array(yr), rcond=None)
    print(f"nets fitted: {len(rows)} (routed over {lmin:.0f} um), SPEF units as written")
    print(f"{'layer':8} {'cap fF/um':>10} {'res ohm/um':>10}")
    for i, l in enumerate(layers):
        print(f"{l:8} {cfit[i] * 1000:10.4f} {rfit[i]:10.4f}")
    print(f"via      {'':10} {rfit[4]:10.3f} ohm per via statement")
    pred = a[:, :4] @ cfit
    err = (np.array(yc) - pred) / np.array(yc)
    print(f"capacitance fit: median error {np.median(np.abs(err)) * 100:.1f}%, 90th percentile {np.percentile(np.abs(err), 90) * 100:.1f}%")


if __name__ == '__main__':
    main()
