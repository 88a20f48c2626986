# Routed length of each clock net against the half perimeter of its pins, longest nets first and
# then the highest ratios. Run as: openroad -python -no_init -exit scripts/clock_wire_ratio.py
# with DB set to a routed database.
import os
import odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rows = []
for net in block.getNets():
    if net.getSigType() != "CLOCK": continue
    w = net.getWire()
    if w is None: continue
    ln = w.getLength() / dbu
    # per-layer length
    lay = {}
    try:
        dec = odb.dbWireDecoder(); dec.begin(w)
        layer=None; last=None
        while True:
            op = dec.next()
            if op == odb.dbWireDecoder.END_DECODE: break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = dec.getLayer().getName(); last=None
            elif op == odb.dbWireDecoder.VIA or op == odb.dbWireDecoder.TECH_VIA:
                layer = None; last=None
                try:
                    layer = (dec.getVia() if op==odb.dbWireDecoder.VIA else dec.getTechVia()).getTopLayer().getName()
                except Exception: pass
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                p = dec.getPoint()
                if last is not None and layer is not None:
                    lay[layer] = lay.get(layer,0) + (abs(p[0]-last[0])+abs(p[1]-last[1]))/dbu
                last = (p[0],p[1])
    except Exception as error:
        raise SystemExit(f"clock wires: cannot decode the wire of {net.getName()}: {error}")
    xs=[];ys=[]
    for t in net.getITerms():
        f,x,y = t.getAvgXY()
        if f: xs.append(x); ys.append(y)
    for b in net.getBTerms():
        bb=b.getBBox(); xs.append(bb.xCenter()); ys.append(bb.yCenter())
    if len(xs)<2: continue
    hp=((max(xs)-min(xs))+(max(ys)-min(ys)))/dbu
    rows.append((net.getName(), len(xs), hp, ln, min(xs)/dbu, min(ys)/dbu, max(xs)/dbu, max(ys)/dbu, lay))
print("clock nets", len(rows), "total len %.0f" % sum(r[3] for r in rows))
def pr(r):
    n,c,hp,ln,x0,y0,x1,y1,lay=r
    print("%-60s pins %3d hpwl %6.1f len %6.1f ratio %4.2f bbox (%.0f,%.0f)-(%.0f,%.0f) %s" % (n[-60:],c,hp,ln,ln/max(hp,1),x0,y0,x1,y1," ".join("%s:%.0f"%(k,v) for k,v in sorted(lay.items()))))
print("--- longest")
for r in sorted(rows,key=lambda r:-r[3])[:30]: pr(r)
print("--- worst ratio, len>40")
for r in sorted([r for r in rows if r[3]>40],key=lambda r:-r[3]/max(r[2],1))[:30]: pr(r)
