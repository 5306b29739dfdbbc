# usage: python3 scripts/views_arcs_table.py DIR
# DIR holds liberty_CORNER.log and flat_CORNER.log from scripts/check_views_arcs.tcl
# for slow, typical and fast. Prints one row per pin and figure: Liberty, flat and
# the difference in ps at each corner, then the largest differences. Fails on a
# missing log, a missing figure or a figure that one side has and the other not.
import sys
if len(sys.argv) != 2:
    sys.exit('usage: views_arcs_table.py DIR')
folder = sys.argv[1]
d={}
for side in ('liberty','flat'):
    for c in ('slow','typical','fast'):
        for l in open(f'{folder}/{side}_{c}.log'):
            if not l.startswith('arcs: ') or ' text ' in l or 'session' in l: continue
            t=l.split()[3:]
            if t[0]=='input':
                pin,data,edge=t[1],t[3],t[4]
                for k,v in (('setup',t[8]),('hold',t[10])):
                    d[(pin,f'{k}, data {data}',edge,c,side)]=v
            elif t[0]=='output':
                pin,edge,ch=t[1],t[2],t[5]
                d[(pin,f'latest {ch}',edge,c,side)]=t[7]; d[(pin,f'earliest {ch}',edge,c,side)]=t[9]
            elif t[0]=='clock':
                ch=t[2]; d[('clk_core_out',f'latest {ch}','clk',c,side)]=t[5]; d[('clk_core_out',f'earliest {ch}','clk',c,side)]=t[7]
keys=sorted({k[:3] for k in d}, key=lambda k: list(dict.fromkeys(x[:3] for x in d)).index(k))
maxdiff={}
rows=[]
for k in keys:
    cells=[]; ok=True
    for c in ('slow','typical','fast'):
        a=d.get(k+(c,'liberty')); b=d.get(k+(c,'flat'))
        if a in (None,'-') or b in (None,'-'):
            ok = ok and a==b; cells=None; break
        diff=(float(a)-float(b))*1000
        cells.append(f'{float(a):.4f} {float(b):.4f} {diff:+.1f}')
        grp=('in' if ('setup' in k[1] or 'hold' in k[1]) else ('early' if 'earliest' in k[1] else 'late'))
        maxdiff[grp]=max(maxdiff.get(grp,0),abs(diff))
    if cells: rows.append((k,cells))
    elif not ok:
        sys.exit(f'views_arcs_table: {k} is on one side only')
for k,cells in rows:
    print(f'{k[0]:16} {k[1]:20} {k[2]:10} '+'  '.join(f'{x:22}' for x in cells))
if not rows:
    sys.exit('views_arcs_table: no figures read')
print('largest differences in ps: inputs %.1f, latest outputs %.1f, earliest outputs %.1f' % (maxdiff['in'], maxdiff['late'], maxdiff['early']))
