#!/usr/bin/env python3
import os
import re
import sys

# odb comes with openroad -python
import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 4.0
CORE_INSET_UM = 10.0
ROW_UM = 3.78
CENTRE_GAP_UM = 200.0
HALO_UM = 10.0
PIN_EDGE_HALO_UM = 2.0
TAP_TOLERANCE_UM = 10.0
CORE_CHAINS = 7
CHAIN_BALANCE = 0.10
NORTH_PINS = re.compile(r"^(clk_core|rst_core_n|s_axis_\w+)(\[\d+\])?$")
SOUTH_PINS = re.compile(r"^(m_det_\w+|reg_\w+|clk_reg|rst_reg_n|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$")
SYNCHRONIZER_STAGE = re.compile(r"(^|\.)meta(\$|$)")
GRID_BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SNAPSHOT = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CHANNEL_MAP = "RM_IHPSG13_1P_256x16_c2_bm_bist"

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL  {path} does not exist")
    return odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    floorplan = load(os.path.join(build, "2_floorplan.odb"))
    placed = load(os.path.join(build, "5_place.odb"))
    unit = placed.getDbUnitsPerMicron()

    def um(value):
        return value / unit

    # SETTINGS
    settings = {}
    for line in open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts", "common.tcl")):
        match = re.match(r"^set\s+(\w+_routing_layer)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    check(settings.get("min_routing_layer") == "Metal2" and settings.get("max_routing_layer") == "TopMetal1",
          f"routing layers Metal2 to TopMetal1 in the flow ({settings.get('min_routing_layer')} to "
          f"{settings.get('max_routing_layer')})")

    # OUTLINE AND UTILIZATION
    die = placed.getDieArea()
    core = placed.getCoreArea()
    aspect = die.dx() / die.dy()
    check(abs(aspect - ASPECT) / ASPECT < 0.02, f"die {um(die.dx()):.1f} x {um(die.dy()):.1f} um is 4:1 ({aspect:.3f})")
    insets = [um(core.xMin() - die.xMin()), um(core.yMin() - die.yMin()),
              um(die.xMax() - core.xMax()), um(die.yMax() - core.yMax())]
    check(all(CORE_INSET_UM <= inset < CORE_INSET_UM + ROW_UM for inset in insets),
          "core inset 10 um on every side, up to one row for the site grid (" +
          ", ".join(f"{inset:.2f}" for inset in insets) + ")")
    core_area = um(core.dx()) * um(core.dy())
    start_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                     for inst in floorplan.getInsts())
    check(abs(start_area / core_area - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {100 * start_area / core_area:.1f}% at the floorplan (target 52%)")
    placed_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                      for inst in placed.getInsts())
    print(f"INFO  placed utilization {100 * placed_area / core_area:.1f}% (reported, not held)")

    # MACROS
    macros = {GRID_BANK: [], SNAPSHOT: [], CHANNEL_MAP: []}
    for inst in placed.getInsts():
        if inst.getMaster().isBlock():
            macros.setdefault(inst.getMaster().getName(), []).append(inst)
    for master in macros:
        macros[master].sort(key=lambda inst: natural(inst.getName()))
    check([len(macros[GRID_BANK]), len(macros[SNAPSHOT]), len(macros[CHANNEL_MAP])] == [8, 2, 1],
          "8 grid banks, 2 snapshot buffers and 1 channel map")
    centre = (core.xMin() + core.xMax()) / 2
    # The macro placer snaps each macro to the tracks, up to 2 um from its place.
    gap = (CENTRE_GAP_UM - 4.0) * unit / 2
    for index, inst in enumerate(macros[GRID_BANK]):
        box = inst.getBBox()
        north = index < 4
        where = "north" if north else "south"
        orientation = "R0" if north else "MX"
        flush = box.yMax() == core.yMax() if north else box.yMin() == core.yMin()
        check(inst.getOrient() == orientation and flush,
              f"grid {index // 4} bank {index % 4} ({inst.getName()}) flush with the {where} core edge, "
              f"{orientation} (is {inst.getOrient()} at y {um(box.yMin()):.2f})")
    for inst in macros[SNAPSHOT] + macros[CHANNEL_MAP]:
        check(inst.getOrient() == "R0", f"{inst.getName()} is R0 with its pins facing south (is {inst.getOrient()})")
    every_macro = [inst for insts in macros.values() for inst in insts]
    for inst in every_macro:
        box = inst.getBBox()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed")
        check(box.xMax() <= centre - gap or box.xMin() >= centre + gap,
              f"{inst.getName()} keeps out of the centre column")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
              and box.yMax() <= core.yMax(), f"{inst.getName()} lies inside the core")
    def overlap(a, b):
        return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()

    overlaps = [(a.getName(), b.getName()) for i, a in enumerate(every_macro) for b in every_macro[i + 1:]
                if overlap(a.getBBox(), b.getBBox())]
    check(not overlaps, f"no two macros overlap {overlaps[:3]}")

    # KEEP-OUTS
    keep_outs = []
    for inst in every_macro:
        box = inst.getBBox()
        halo = int(HALO_UM * unit) - 1
        edge = int(PIN_EDGE_HALO_UM * unit) - 1
        south_pins = inst.getOrient() == "R0"
        keep_outs.append((inst.getName(), box.xMin() - halo, box.yMin() - (edge if south_pins else halo),
                          box.xMax() + halo, box.yMax() + (halo if south_pins else edge)))
    intruders = []
    for inst in placed.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keep_outs:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append((inst.getName(), name))
    check(not intruders, f"no cell inside a macro halo ({len(intruders)} found {intruders[:3]})")
    hard = [blockage for blockage in placed.getBlockages() if not blockage.isSoft()]
    soft = [blockage for blockage in placed.getBlockages() if blockage.isSoft()]
    check(len(hard) >= len(every_macro) and len(soft) >= 6,
          f"macro halos ({len(hard)}) and soft blockages at the bank-gap mouths ({len(soft)})")

    # PINS
    signal_terms = [term for term in placed.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    for term in signal_terms:
        name = term.getName()
        pins = term.getBPins()
        if not pins:
            check(False, f"pin {name} is placed")
            continue
        box = pins[0].getBBox()
        x = (box.xMin() + box.xMax()) / 2
        in_gap = centre - gap <= x <= centre + gap
        if NORTH_PINS.match(name):
            check(box.yMax() == die.yMax() and in_gap, f"pin {name} on the north edge in the centre gap")
        elif SOUTH_PINS.match(name):
            check(box.yMin() == die.yMin() and in_gap, f"pin {name} on the south edge in the centre gap")
        else:
            check(False, f"pin {name} has no side in the floorplan")
    for net in ("VDD", "VSS"):
        term = placed.findBTerm(net)
        taps = []
        for pin in (term.getBPins() if term else []):
            for box in pin.getBoxes():
                taps.append((box.getTechLayer().getName(), (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        taps.sort(key=lambda tap: tap[1])
        wanted = [(2 * i + 1) * die.dx() / 10 for i in range(5)]
        check(len(taps) == 5 and all(layer == "TopMetal1" for layer, _, _ in taps)
              and all(abs(x - target) <= TAP_TOLERANCE_UM * unit for (_, x, _), target in zip(taps, wanted))
              and all(abs(y - die.dy() / 2) <= TAP_TOLERANCE_UM * unit for _, _, y in taps),
              f"{net} has five TopMetal1 taps at x = (2i + 1) W / 10, mid-height (" +
              ", ".join(f"{um(x):.1f}" for _, x, _ in taps) + ")")

    # ROUTING LAYERS
    top_metal2 = placed.getTech().findLayer("TopMetal2")
    on_top_metal2 = 0
    for net in placed.getNets():
        for swire in net.getSWires():
            on_top_metal2 += sum(1 for box in swire.getWires() if not box.isVia() and box.getTechLayer() == top_metal2)
    check(on_top_metal2 == 0, f"nothing on TopMetal2 ({on_top_metal2} shapes)")

    # SCAN CHAINS
    def clock_port(iterm):
        net = iterm.getNet()
        for _ in range(8):
            if net is None:
                return None
            terms = net.getBTerms()
            if terms:
                return terms[0].getName()
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if not drivers:
                return None
            inst = drivers[0].getInst()
            source = inst.findITerm("CLK") or inst.findITerm("A")
            if source is None:
                return None
            net = source.getNet()
        return None

    # Repair may put buffers between a flop and the next scan input, so the
    # search goes through buffers to the scan inputs and ports behind them.
    def chain_loads(net):
        flops, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            ports += [term.getName() for term in current.getBTerms()]
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD" and inst.getName() in scan_flops:
                    flops.append(inst)
                elif iterm.isInputSignal() and re.match(r"sg13g2_buf_", inst.getMaster().getName()):
                    todo += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
        return flops, ports

    scan_flops = {inst.getName() for inst in placed.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    plain_flops = [inst.getName() for inst in placed.getInsts()
                   if re.match(r"sg13g2_df", inst.getMaster().getName())]
    check(all(SYNCHRONIZER_STAGE.search(name) for name in plain_flops),
          f"every flop but the synchronizer first stages is a scan flop ({len(plain_flops)} plain flops)")
    on_chain = set()
    lengths = []
    for chain in range(8):
        clock = "clk_core" if chain < CORE_CHAINS else "clk_reg"
        term = placed.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        members = []
        end_terms = []
        while net is not None:
            loads, end_terms = chain_loads(net)
            if not loads:
                break
            if len(loads) > 1:
                check(False, f"chain {chain} forks after {len(members)} flops")
                break
            inst = loads[0]
            if inst.getName() in on_chain:
                check(False, f"chain {chain} meets {inst.getName()} twice")
                break
            members.append(inst)
            on_chain.add(inst.getName())
            net = inst.findITerm("Q").getNet()
        clocks = {clock_port(inst.findITerm("CLK")) for inst in members}
        check(bool(members) and f"scan_out[{chain}]" in end_terms,
              f"chain {chain} runs from scan_in[{chain}] through {len(members)} flops to scan_out[{chain}]")
        check(clocks == {clock}, f"chain {chain} is on {clock} alone ({sorted(map(str, clocks))})")
        check(not any(SYNCHRONIZER_STAGE.search(inst.getName()) for inst in members),
              f"chain {chain} passes no synchronizer first stage")
        lengths.append(len(members))
    core_lengths = lengths[:CORE_CHAINS]
    check(max(core_lengths) > 0 and (max(core_lengths) - min(core_lengths)) / max(core_lengths) <= CHAIN_BALANCE,
          f"clk_core chains balanced within 10% ({min(core_lengths)} to {max(core_lengths)})")
    check(on_chain == scan_flops, f"every scan flop is on a chain ({len(scan_flops - on_chain)} left over)")

    print(f"{'FAIL' if failures else 'PASS'}  floorplan and scan: {len(failures)} failed")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


main()
