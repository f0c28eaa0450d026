# Detailed route of an ECO's changed nets, with every other wire held
#
# Run by flow/eco.mk in ECO_MODE=swap_buffer, with openroad -python. An
# incremental detailed route of the whole tile visits every part of the die
# in each pass and may rip up any wire: with the 1,406 hold buffers of run
# rtt_tile-12 its first pass took 45 minutes and left 3,708 violations, and
# the second was as slow. Here the router sees only the nets that the ECO
# changed and the few that must make room for them:
#
#   ECO_ROUTE_STEP=route: read ECO_ROUTE_PLACED_DEF (the DEF of the ECO's
#     legalized database, whose changed nets, listed in ECO_ROUTE_NETS, have
#     no wires), with the LEFs listed in ECO_ROUTE_LEFS.
#     Also route again the nets named in ECO_ROUTE_EXTRA (held nets that an
#     earlier round's violations named) and the nets with an M1 or M2 shape,
#     or a via from those layers, over a cell of ECO_ROUTE_CELLS (the new and
#     moved cells), except those in ECO_ROUTE_SETUP_NETS (nets on paths with
#     little setup slack), and any other net with pins and no wire; write
#     the full list to ECO_ROUTE_NETS_OUT. Make
#     every other routed net special, with its wires as special wires of the
#     same shapes, which the global and detailed routers keep as they are and
#     route around. Route globally and in detail, at most ECO_ROUTE_END_ITER
#     passes, and write ECO_ROUTE_OUT. If violations are left, append the
#     held nets that they name to ECO_ROUTE_BLOCKING and exit with status 3,
#     so that flow/eco.mk runs another round with those nets routed too.
#   ECO_ROUTE_STEP=splice: read ECO_ROUTE_PLACED (the ECO's database) and the routed database
#     ECO_ROUTE_ROUTED; copy each listed net's new wire into the first, with
#     layers, vias, rules and pins found by name, compare the copy with the
#     routed wire shape by shape and pin by pin, and write ECO_ROUTE_OUT.
#     Every other net keeps its wire of ECO_ROUTE_PLACED exactly.
#   ECO_ROUTE_STEP=list (ECO_MODE=swap_reroute): read ECO_ROUTE_PLACED, take
#     the nets that the route step would route (the same ECO_ROUTE_NETS,
#     ECO_ROUTE_CELLS, ECO_ROUTE_SETUP_NETS and ECO_ROUTE_HOLD_CLOCK), destroy
#     their wires, write their names to ECO_ROUTE_NETS_OUT and the database to
#     ECO_ROUTE_OUT, every net regular, for flow/eco_reroute.tcl.
#
# The route step also takes ECO_ROUTE_SIGNAL and ECO_ROUTE_CLOCK (the routing
# layers, as flow/config.mk sets them), ECO_ROUTE_GRT_TCL (the flow's global
# route hook, with its layer adjustments), ECO_ROUTE_REPORTS,
# ECO_ROUTE_THREADS and OR_SEED.
#
# Limit, found in run rtt_tile-13: the detailed router does not check every
# rule between its new wires and the special wires that stand for the held
# ones. Its route ended with no violation, but sign-off's DRC deck found
# corner-to-corner spacing violations on M2 and M3 (M2.S.6, M3.S.6) and
# spacing violations on M4 and M5 (M4.S.2, M5.S.2), nearly all between a new
# wire and a held one, in the 89 of 442 windows that it read. flow/eco.mk
# therefore follows the copy with flow/eco_cleanup.tcl, a detailed route of
# the whole copied database, in which every net is regular. A round that
# ends with violations still writes its database, so that the clean-up
# route can take what it left.
#
# The splice was tried on release 1.0's routed database: with the wires of
# every 40th net (2,742 nets) removed and copied back from the original, the
# database's DEF equalled the original's byte for byte.

import os
import sys
import time

import odb

START = time.time()


def say(text):
    print(f"eco_route: {time.time() - START:7.1f} s {text}", flush=True)


def fail(text):
    print(f"eco_route: FAILED: {text}", flush=True)
    sys.exit(1)


def env(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def read_db(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    return db


def read_names(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip()]


def wire_shapes(wire):
    """Each shape of a wire as (layer, kind, geometry), in a canonical order."""
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        item = odb.dbWirePathShape()
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = shape.getViaXY()
                shapes.append(("via", via.getName(), x, y))
            else:
                shapes.append(("rect", shape.getTechLayer().getName(),
                               shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


def wire_terms(wire):
    """The pins that a wire joins, by name, in the wire's order."""
    terms = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            terms.append(iterm.getInst().getName() + "/" + iterm.getMTerm().getName())
        elif opcode == odb.dbWireDecoder.BTERM:
            terms.append(decoder.getBTerm().getName())
        opcode = decoder.next()
    return terms


def hold_net(net, wire):
    """Give a routed net's shapes to a special wire, drop its wire and make
    the net special."""
    swire = odb.dbSWire_create(net, "ROUTED")
    block = net.getBlock()
    count = 0
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        item = odb.dbWirePathShape()
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                box = odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                        shape.xMax(), shape.yMax(), "NONE")
            if box is None:
                fail(f"net {net.getName()}: cannot hold shape {shape.getType()} at "
                     f"{shape.xMin()} {shape.yMin()}")
            count += 1
    odb.dbWire_destroy(wire)
    # The database keeps the base's global-route guides, which the detailed
    # router would read for this net too (DRT-0218)
    net.clearGuides()
    net.clearTracks()
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    for bterm in net.getBTerms():
        bterm.setSpecial()
    return count


def nets_over_cells(block, cells, skip):
    """Routed nets with a shape on M1 or M2, or a via from them, that
    overlaps one of the cells."""
    step = 2000
    bins = {}
    for name in cells:
        inst = block.findInst(name)
        if inst is None:
            fail(f"cell {name} of the list is not in the database")
        box = inst.getBBox()
        area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for bx in range(area[0] // step, area[2] // step + 1):
            for by in range(area[1] // step, area[3] // step + 1):
                bins.setdefault((bx, by), []).append(area)
    found = set()
    for net in block.getNets():
        if net.isSpecial() or net.getName() in skip or net.getWire() is None:
            continue
        itr = odb.dbWirePathItr()
        itr.begin(net.getWire())
        path = odb.dbWirePath()
        hit = False
        while not hit and itr.getNextPath(path):
            item = odb.dbWirePathShape()
            while not hit and itr.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layer = via.getBottomLayer().getName()
                else:
                    layer = shape.getTechLayer().getName()
                if layer not in ("M1", "M2"):
                    continue
                x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                for bx in range(x1 // step, x2 // step + 1):
                    for by in range(y1 // step, y2 // step + 1):
                        for cx1, cy1, cx2, cy2 in bins.get((bx, by), ()):
                            if x1 < cx2 and x2 > cx1 and y1 < cy2 and y2 > cy1:
                                hit = True
        if hit:
            found.add(net.getName())
    return found


def add_nets_to_route(block, names):
    """Add to names the nets routed again besides the changed ones, and
    destroy their wires."""
    # Nets routed again besides the changed ones: those that earlier rounds'
    # violations named, and those with pin-access shapes (M1, M2 and the vias
    # from them) over the new and moved cells, which the router could not
    # move out of the way if they were held.
    extra = set()
    extra_file = os.environ.get("ECO_ROUTE_EXTRA", "")
    if extra_file and os.path.exists(extra_file):
        extra |= set(read_names(extra_file))
    over_cells = nets_over_cells(block, read_names(env("ECO_ROUTE_CELLS")), names)
    critical = set(read_names(env("ECO_ROUTE_SETUP_NETS")))
    say(f"{len(over_cells)} routed nets have M1 or M2 shapes over the new and moved cells, "
        f"{len(over_cells & critical)} of them on paths with little setup slack, which stay held; "
        f"{len(extra)} nets from earlier rounds")
    over_cells -= critical
    # Clock nets stay held: in run rtt_tile-13, 212 clock leaf nets were
    # routed again because their M1 or M2 shapes lay over a new cell, and
    # their new wires delayed the capturing clocks by up to 5.6 ps, which the
    # hold repair, reading the old parasitics, could not see. A held clock
    # net that the router cannot route around is named by the violations
    # that it leaves, and the clean-up route of flow/eco_cleanup.tcl, in
    # which every net is regular, then moves it or the new wire beside it.
    if os.environ.get("ECO_ROUTE_HOLD_CLOCK", "1") == "1":
        clocks = {name for name in over_cells
                  if block.findNet(name).getSigType() == "CLOCK"}
        say(f"{len(clocks)} of them are clock nets, which stay held")
        over_cells -= clocks
    for name in sorted((extra | over_cells) - names):
        net = block.findNet(name)
        if net is None or net.isSpecial():
            fail(f"net {name} to be routed again is not a signal net of the database")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        names.add(name)


def route():
    from openroad import Design, Tech

    placed = env("ECO_ROUTE_PLACED_DEF")
    names = set(read_names(env("ECO_ROUTE_NETS")))
    out = env("ECO_ROUTE_OUT")
    reports = env("ECO_ROUTE_REPORTS")
    tech = Tech()
    # From the ECO's .odb, the detailed router stopped with signal 11 in
    # odb::dbITerm::setAccessPoint as it wrote its access points back, after
    # a clean route; the scratch database is therefore read from the DEF
    # of that database, with the LEFs that the flow reads
    lefs = read_names(env("ECO_ROUTE_LEFS"))
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(placed)
    block = design.getBlock()
    say(f"read {len(lefs)} LEFs and {placed}; {len(names)} nets to route")

    missing = [name for name in names if block.findNet(name) is None]
    if missing:
        fail(f"{len(missing)} nets of the list are not in the database: {' '.join(sorted(missing)[:10])}")

    add_nets_to_route(block, names)

    held = 0
    held_nets = []
    shapes = 0
    free = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if net.getName() in names:
            if wire is not None:
                fail(f"net {net.getName()} to be routed still has a wire")
            net.clearGuides()
            net.clearTracks()
            continue
        if wire is None:
            # An unrouted net outside the list is routed and copied too: in
            # the trial on release 1.0's layout, four nets lost their wires
            # in the ECO's hold repair with their pins unchanged
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                free.append(net.getName())
            net.clearGuides()
            net.clearTracks()
            continue
        shapes += hold_net(net, wire)
        held_nets.append(net)
        held += 1
    names.update(free)
    with open(env("ECO_ROUTE_NETS_OUT"), "w") as sink:
        for name in sorted(names):
            print(name, file=sink)
    say(f"held {held} nets as special wires ({shapes} shapes); "
        f"{len(free)} unrouted nets outside the list are routed too: {' '.join(free[:10])}; "
        f"{len(names)} nets to route, listed in {env('ECO_ROUTE_NETS_OUT')}")

    seed = os.environ.get("OR_SEED", "42")
    # openroad -python does not apply -threads: the thread count is set here
    commands = [
        f"set_thread_count {env('ECO_ROUTE_THREADS')}",
        f"set_routing_layers -signal {env('ECO_ROUTE_SIGNAL')} -clock {env('ECO_ROUTE_CLOCK')}",
        f"source {env('ECO_ROUTE_GRT_TCL')}",
        f"global_route -congestion_report_file {reports}/5_eco_congestion.rpt -verbose",
        f"detailed_route -output_drc {reports}/5_eco_drc.rpt -output_maze {reports}/5_eco_maze.log "
        f"-or_seed {seed} -droute_end_iter {env('ECO_ROUTE_END_ITER')} -verbose 1",
    ]
    for command in commands:
        say(command)
        status = design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]; set ::eco_status")
        if status.strip() != "0":
            fail(f"{command} failed: {design.evalTclString('set ::eco_message')}")

    # The detailed route must end clean. What it leaves is read from its
    # report: the held nets that its markers name are written out, so that
    # the next round routes them too (flow/eco.mk), and the step fails.
    drc = f"{reports}/5_eco_drc.rpt"
    if not os.path.exists(drc):
        fail(f"the detailed route wrote no {drc}")
    violations = 0
    blocking = set()
    with open(drc) as source:
        for line in source:
            if line.startswith("violation type:"):
                violations += 1
            elif line.strip().startswith("srcs:"):
                for item in line.split()[1:]:
                    if item.startswith("net:"):
                        net = block.findNet(item[4:])
                        if net is not None and net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                            blocking.add(net.getName())
    unrouted = []
    for name in names:
        net = block.findNet(name)
        if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(name)
    if unrouted:
        fail(f"{len(unrouted)} nets of the list have no wire after the detailed route: {' '.join(unrouted[:10])}")
    # The database is written whether or not violations are left: a round
    # that leaves some is copied too when flow/eco_cleanup.tcl follows
    if odb.write_db(design.getDb(), out) is None and not os.path.exists(out):
        fail(f"cannot write {out}")
    say(f"wrote {out}")
    if violations:
        with open(env("ECO_ROUTE_BLOCKING"), "a") as sink:
            for name in sorted(blocking):
                print(name, file=sink)
        print(f"eco_route: {violations} violations left after the detailed route ({drc}); "
              f"{len(blocking)} held nets in them written to {env('ECO_ROUTE_BLOCKING')}", flush=True)
        sys.exit(3)
    say(f"detailed route clean: no violation in {drc}")


def list_nets():
    """ECO_ROUTE_STEP=list: the nets that the route step would route, with
    their wires destroyed, for a detailed route in the whole database
    (flow/eco_reroute.tcl) in place of the held-wire route."""
    placed = env("ECO_ROUTE_PLACED")
    names = set(read_names(env("ECO_ROUTE_NETS")))
    out = env("ECO_ROUTE_OUT")
    db = read_db(placed)
    block = db.getChip().getBlock()
    missing = [name for name in names if block.findNet(name) is None]
    if missing:
        fail(f"{len(missing)} nets of the list are not in the database: {' '.join(sorted(missing)[:10])}")
    add_nets_to_route(block, names)
    free = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in names:
            continue
        if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            free.append(net.getName())
    names.update(free)
    wired = [name for name in names if block.findNet(name).getWire() is not None]
    if wired:
        fail(f"{len(wired)} nets to route still have wires: {' '.join(sorted(wired)[:10])}")
    with open(env("ECO_ROUTE_NETS_OUT"), "w") as sink:
        for name in sorted(names):
            print(name, file=sink)
    say(f"{len(free)} unrouted nets outside the list are routed too: {' '.join(free[:10])}; "
        f"{len(names)} nets to route, listed in {env('ECO_ROUTE_NETS_OUT')}, without wires in {out}")
    if odb.write_db(db, out) is None and not os.path.exists(out):
        fail(f"cannot write {out}")


def splice():
    placed = env("ECO_ROUTE_PLACED")
    routed = env("ECO_ROUTE_ROUTED")
    names = read_names(env("ECO_ROUTE_NETS"))
    out = env("ECO_ROUTE_OUT")
    target_db = read_db(placed)
    source_db = read_db(routed)
    target = target_db.getChip().getBlock()
    source = source_db.getChip().getBlock()
    tech = target_db.getTech()
    say(f"read {placed} and {routed}; {len(names)} nets to copy")

    def layer(source_layer):
        found = tech.findLayer(source_layer.getName())
        if found is None:
            fail(f"no layer {source_layer.getName()}")
        return found

    def tech_via(source_via):
        found = tech.findVia(source_via.getName())
        if found is None:
            fail(f"no technology via {source_via.getName()}")
        return found

    copied_vias = []

    def block_via(source_via):
        found = target.findVia(source_via.getName())
        if found is None:
            found = odb.dbVia.copy(target, source_via)
            if found is None:
                fail(f"cannot copy via {source_via.getName()}")
            copied_vias.append(source_via.getName())
        return found

    def rule(source_rule):
        ndr = source_rule.getNonDefaultRule()
        if ndr is None:
            fail("a wire rule outside a non-default rule")
        target_ndr = target.findNonDefaultRule(ndr.getName()) or tech.findNonDefaultRule(ndr.getName())
        if target_ndr is None:
            fail(f"no non-default rule {ndr.getName()}")
        found = target_ndr.getLayerRule(layer(source_rule.getLayer()))
        if found is None:
            fail(f"no layer rule {source_rule.getLayer().getName()} in {ndr.getName()}")
        return found

    def iterm(source_iterm):
        inst = target.findInst(source_iterm.getInst().getName())
        found = None if inst is None else inst.findITerm(source_iterm.getMTerm().getName())
        if found is None:
            fail(f"no pin {source_iterm.getInst().getName()}/{source_iterm.getMTerm().getName()}")
        return found

    def bterm(source_bterm):
        found = target.findBTerm(source_bterm.getName())
        if found is None:
            fail(f"no port {source_bterm.getName()}")
        return found

    D = odb.dbWireDecoder
    shapes = 0
    for name in names:
        source_net = source.findNet(name)
        target_net = target.findNet(name)
        if source_net is None or target_net is None:
            fail(f"net {name} missing")
        source_wire = source_net.getWire()
        if source_wire is None:
            if len(target_net.getITerms()) + len(target_net.getBTerms()) > 1:
                fail(f"net {name} has no routed wire")
            continue
        if target_net.getWire() is not None:
            odb.dbWire_destroy(target_net.getWire())
        target_wire = odb.dbWire_create(target_net)
        decoder = D()
        decoder.begin(source_wire)
        encoder = odb.dbWireEncoder()
        encoder.begin(target_wire)
        junctions = {}
        # The decoder's rectangle accessor takes output arguments that the
        # Python interface does not return, so the rectangles are read from
        # the wire's own entries (an opcode 14 with three operands after it),
        # in the order in which the decoder meets them. Colours and
        # properties are not copied: any that is set stops the step.
        rects = []
        for index in range(source_wire.length()):
            code = source_wire.getOpcode(index) & 0x1F
            if code == 14:
                rects.append(tuple(source_wire.getData(index + k) for k in range(4)))
            elif code in (12, 16, 17) and source_wire.getData(index) != 0:
                fail(f"net {name}: a wire entry {code} with value {source_wire.getData(index)}, "
                     "which the copy does not carry")
        rects.reverse()

        def path_rule():
            if decoder.peek() == D.RULE:
                decoder.next()
                return rule(decoder.getRule())
            return None

        opcode = decoder.next()
        while opcode != D.END_DECODE:
            if opcode == D.PATH:
                wire_layer = layer(decoder.getLayer())
                wire_type = decoder.getWireType()
                wire_rule = path_rule()
                if wire_rule is None:
                    encoder.newPath(wire_layer, wire_type)
                else:
                    encoder.newPath(wire_layer, wire_type, wire_rule)
            elif opcode == D.JUNCTION:
                junction = junctions[decoder.getJunctionValue()]
                wire_layer = layer(decoder.getLayer())
                wire_type = decoder.getWireType()
                wire_rule = path_rule()
                if wire_rule is None:
                    encoder.newPath(junction, wire_type)
                else:
                    encoder.newPath(junction, wire_type, wire_rule)
            elif opcode == D.SHORT:
                junction = junctions[decoder.getJunctionValue()]
                wire_layer = layer(decoder.getLayer())
                wire_type = decoder.getWireType()
                wire_rule = path_rule()
                if wire_rule is None:
                    encoder.newPathShort(junction, wire_layer, wire_type)
                else:
                    encoder.newPathShort(junction, wire_layer, wire_type, wire_rule)
            elif opcode == D.VWIRE:
                junction = junctions[decoder.getJunctionValue()]
                wire_layer = layer(decoder.getLayer())
                wire_type = decoder.getWireType()
                wire_rule = path_rule()
                if wire_rule is None:
                    encoder.newPathVirtualWire(junction, wire_layer, wire_type)
                else:
                    encoder.newPathVirtualWire(junction, wire_layer, wire_type, wire_rule)
            elif opcode == D.POINT:
                x, y = decoder.getPoint()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            elif opcode == D.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
            elif opcode == D.VIA:
                junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
            elif opcode == D.TECH_VIA:
                junctions[decoder.getJunctionId()] = encoder.addTechVia(tech_via(decoder.getTechVia()))
            elif opcode == D.RECT:
                if not rects:
                    fail(f"net {name}: more rectangles decoded than the wire holds")
                encoder.addRect(*rects.pop())
            elif opcode == D.ITERM:
                encoder.addITerm(iterm(decoder.getITerm()))
            elif opcode == D.BTERM:
                encoder.addBTerm(bterm(decoder.getBTerm()))
            elif opcode == D.RULE:
                fail(f"net {name}: a rule outside a path")
            else:
                fail(f"net {name}: unknown wire opcode {opcode}")
            opcode = decoder.next()
        encoder.end()
        if rects:
            fail(f"net {name}: {len(rects)} rectangles of the wire were not decoded")
        before = wire_shapes(source_wire)
        after = wire_shapes(target_wire)
        if before != after or wire_terms(source_wire) != wire_terms(target_wire):
            fail(f"net {name}: the copied wire differs from the routed one "
                 f"({len(before)} shapes routed, {len(after)} copied)")
        shapes += len(after)
    say(f"copied {len(names)} wires ({shapes} shapes, each compared with the routed one); "
        f"block vias copied: {len(copied_vias)}")

    # Every net that was not copied keeps the wire it had
    if odb.write_db(target_db, out) is None and not os.path.exists(out):
        fail(f"cannot write {out}")
    say(f"wrote {out}")


step = env("ECO_ROUTE_STEP")
if step == "route":
    route()
elif step == "splice":
    splice()
elif step == "list":
    list_nets()
else:
    fail(f"ECO_ROUTE_STEP is {step}, not route, splice or list")
say("done")
