# Summary of the arrival files of cts_experiment.tcl (runs/backend-04-clock.rst):
#   python3 arrivals.py A.txt B.txt
import sys, collections
for fn in sys.argv[1:]:
    g=collections.defaultdict(list); allv=[]
    for l in open(fn):
        f=l.split()
        if len(f)<5 or f[2]!='clk': continue
        a=float(f[0]); g[f[1]].append(a); allv.append(a)
    allv.sort(); n=len(allv)
    print(f"{fn}: n={n} min={allv[0]:.3f} p1={allv[n//100]:.3f} med={allv[n//2]:.3f} p99={allv[-n//100]:.3f} max={allv[-1]:.3f} skew={allv[-1]-allv[0]:.3f}")
    if '-v' in sys.argv[0:1]: pass
    rows=sorted(g.items(), key=lambda kv:-max(kv[1]))
    for k,v in rows[:4]+rows[-4:]: print(f"   {k[:55]:55s} n={len(v):5d} {min(v):.3f}-{max(v):.3f}")
