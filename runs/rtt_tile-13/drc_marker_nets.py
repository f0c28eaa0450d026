# Which nets touch each DRC marker of run rtt_tile-13 (drc_markers.txt), within 30 nm, on the marker's layer,
# and whether each net was routed by the ECO's route step (5_eco_routed_nets.txt) or held.
# Run from the checkout of the run: openroad -python -exit runs/rtt_tile-13/drc_marker_nets.py
import odb
R="build/rtt_tile-eco/results/"
db=odb.dbDatabase.create(); odb.read_db(db,R+"6_final.odb"); b=db.getChip().getBlock()
routed=set(open(R+"5_eco_routed_nets.txt").read().split())
dbu=b.getDbUnitsPerMicron()
marks=[l.split() for l in open("runs/rtt_tile-13/drc_markers.txt") if l.strip() and not l.startswith("#")]
import collections
# index shapes per layer in region of interest only: collect all marks' boxes
boxes=[]
for r,x1,y1,x2,y2 in marks:
    lay=r.split('.')[0]
    boxes.append((r,lay,int(float(x1)*dbu)-30,int(float(y1)*dbu)-30,int(float(x2)*dbu)+30,int(float(y2)*dbu)+30))
res=collections.Counter(); examples=[]
hits={i:[] for i in range(len(boxes))}
for net in b.getNets():
    w=net.getWire()
    if w is None: continue
    it=odb.dbWirePathItr(); it.begin(w); p=odb.dbWirePath()
    while it.getNextPath(p):
        ps=odb.dbWirePathShape()
        while it.getNextShape(ps):
            s=ps.shape
            if s.isVia():
                v=s.getTechVia() or s.getVia()
                lays=[v.getBottomLayer().getName(), v.getTopLayer().getName()]
            else:
                lays=[s.getTechLayer().getName()]
            for i,(r,lay,x1,y1,x2,y2) in enumerate(boxes):
                if lay in lays and s.xMin()<=x2 and s.xMax()>=x1 and s.yMin()<=y2 and s.yMax()>=y1:
                    hits[i].append(net.getName())
for i,(r,lay,*_) in enumerate(boxes):
    ns=sorted(set(hits[i])); kinds=tuple(sorted(("new" if n in routed else "held") for n in ns))
    res[(r,kinds)]+=1
    if len(examples)<8 and r.startswith(("M4","M5")): examples.append((r,ns))
for k,v in sorted(res.items()): print(k,v)
for e in examples: print(e)
