#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : floorplan and scan targets on a placed database
# =============================================================================
import argparse
import fnmatch
import json
import os
import subprocess
import sys
import tempfile
import tkinter

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.01
ASPECT_MAX = 1.5
CHANNEL_MIN_UM = 60.0
CHANNEL_BUS_UM = 130.0
EDGE_GAP_UM = 14.0
CORNER_SPAN_UM = 100.0
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
PIN_SIDES = [
    (("clk_", "rst_"), "south_west"),
    (("scan_", "test_mode"), "south"),
    (("pcs_",), "east"),
    (("mesh_",), "north"),
    (("apb_", "irq"), "west"),
]
SCAN_CHAINS = 8
SETTINGS = ["utilization", "aspect_max", "channel_min", "channel_bus", "core_edge_gap",
            "corner_span", "signal_layer_max", "pin_sides", "macro_orient", "scan_chain_clocks"]

# Edges that carry port 0 and port 1 data, by orientation
DATA_EDGES = {
    "R0": ("south", "north"), "MY": ("south", "north"),
    "MX": ("north", "south"), "R180": ("north", "south"),
}

HERE = os.path.dirname(os.path.abspath(__file__))
EXTRACT = r"""
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { global dbu; return [expr {$value / $dbu}] }
proc box {rect} { return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]] }
proc emit {kind data} { puts "FACT [list $kind $data]" }

emit die [box [$block getDieArea]]
emit core [box [$block getCoreArea]]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} continue
    set used {}
    foreach pin {din0[0] dout0[0] dout1[0]} {
        set net [[$inst findITerm $pin] getNet]
        lappend used [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    }
    emit macro [list [$inst getName] [$master getName] [$inst getOrient] [box [$inst getBBox]] $used]
}
emit cell_area $area

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            emit pin [list [$bterm getName] [[$shape getTechLayer] getName] [box $shape]]
        }
    }
}

# Scan chains, traced through buffers from each scan input
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$} [[$inst getMaster] getName]]
}
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set found [concat $found [loads_through_buffers [[$inst findITerm X] getNet]]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc ports_through_buffers {net} {
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set found [concat $found [ports_through_buffers [[[$iterm getInst] findITerm X] getNet]]]
        }
    }
    return $found
}
# The driving pin, or the port's name when a port drives the net
proc driver_through_buffers {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[is_buffer $inst]} { set net [[$inst findITerm A] getNet]; continue }
        set input [$inst findITerm GCLK]
        if {$input ne "NULL"} { set net [[$inst findITerm CLK] getNet]; continue }
        return $driver
    }
}
proc clock_of {inst} {
    set source [driver_through_buffers [[$inst findITerm CLK] getNet]]
    if {[string match *_p_odb__* $source]} { return "" }
    return $source
}
proc first_stage {inst} {
    set driver [driver_through_buffers [[$inst findITerm D] getNet]]
    if {![string match *dbITerm $driver]} { return 0 }
    set source [$driver getInst]
    if {[[$source getMaster] findMTerm CLK] eq "NULL" || [[$source getMaster] findMTerm Q] eq "NULL"} { return 0 }
    return [expr {[clock_of $source] ne [clock_of $inst]}]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
emit scan_flops $scan_flops

for {set k 0} {$k < 64} {incr k} {
    set head [$block findBTerm "scan_in\[$k\]"]
    if {$head eq "NULL"} break
    set net [$head getNet]
    set clocks {}
    set count 0
    set last ""
    set ending ""
    while {$count <= $scan_flops} {
        set next {}
        foreach load [loads_through_buffers $net] {
            if {[[$load getMTerm] getName] eq "SCD"} { lappend next [$load getInst] }
        }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        dict incr clocks [clock_of $inst]
        set last $inst
        incr count
        set net [[$inst findITerm Q] getNet]
    }
    if {"scan_out\[$k\]" in [ports_through_buffers $net]} { set ending "scan_out\[$k\]" }
    set last_first [expr {$last ne "" && [first_stage $last]}]
    emit chain [list $k $count $clocks $ending $last_first]
}
"""


def fail_usage(message):
    print(f"check_floorplan: {message}")
    sys.exit(1)


TCL = tkinter.Tcl()


def split(text):
    return list(TCL.splitlist(text))


def read_settings(setup):
    try:
        TCL.eval(f"source {{{setup}}}")
    except tkinter.TclError as error:
        fail_usage(f"settings can't be read: {error}")
    settings = {}
    for name in SETTINGS:
        try:
            settings[name] = TCL.eval(f"set {name}")
        except tkinter.TclError:
            fail_usage(f"settings lack {name}")
    for name in ("pin_sides", "macro_orient", "scan_chain_clocks"):
        settings[name] = split(settings[name])
    return settings


def read_facts(odb, setup):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(f"source {{{setup}}}\n")
        handle.write("read_lef $tech_lef\nread_lef $cell_lef\n")
        handle.write(f"read_db {{{odb}}}\n")
        handle.write(EXTRACT)
        script = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True)
    finally:
        os.unlink(script)
    facts = {}
    for line in result.stdout.splitlines():
        if line.startswith("FACT "):
            kind, data = split(line[5:])
            facts.setdefault(kind, []).append(parse_fact(kind, data))
    if result.returncode or "die" not in facts:
        fail_usage(f"{odb} can't be read:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return facts


def parse_fact(kind, data):
    if kind in ("die", "core"):
        return [float(v) for v in split(data)]
    if kind == "macro":
        name, master, orient, box, used = split(data)
        return [name, master, orient, [float(v) for v in split(box)], [int(v) for v in split(used)]]
    if kind == "pin":
        name, layer, box = split(data)
        return [name, layer, [float(v) for v in split(box)]]
    if kind == "chain":
        k, count, clocks, ending, last_first = split(data)
        return [int(k), int(count), split(clocks), ending, last_first]
    return data


def number(value):
    return float(value)


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, item, detail):
        print(f"{'pass' if passed else 'FAIL'}  {item:28s} {detail}")
        self.misses += not passed


def check_settings(report, settings):
    report.check(abs(number(settings["utilization"]) - UTILIZATION) < 1e-9, "settings/utilization",
                 f"{settings['utilization']} against {UTILIZATION}")
    report.check(number(settings["aspect_max"]) <= ASPECT_MAX, "settings/aspect",
                 f"{settings['aspect_max']} at most {ASPECT_MAX}")
    report.check(number(settings["channel_bus"]) >= CHANNEL_BUS_UM, "settings/bus_channel",
                 f"{settings['channel_bus']} um at least {CHANNEL_BUS_UM}")
    report.check(number(settings["channel_min"]) >= CHANNEL_MIN_UM, "settings/channel",
                 f"{settings['channel_min']} um at least {CHANNEL_MIN_UM}")
    report.check(number(settings["core_edge_gap"]) >= EDGE_GAP_UM, "settings/edge_gap",
                 f"{settings['core_edge_gap']} um at least {EDGE_GAP_UM}")
    report.check(number(settings["corner_span"]) <= CORNER_SPAN_UM, "settings/corner",
                 f"{settings['corner_span']} um at most {CORNER_SPAN_UM}")
    report.check(settings["signal_layer_max"] in SIGNAL_LAYERS, "settings/signal_layers",
                 f"top signal layer {settings['signal_layer_max']}")
    sides = settings["pin_sides"]
    for patterns, side in zip(sides[0::2], sides[1::2]):
        patterns = patterns if isinstance(patterns, list) else [patterns]
        for pattern in patterns:
            wanted = target_side(pattern.rstrip("*"))
            report.check(wanted == side, f"settings/pins/{pattern}", f"{side}, target {wanted}")
    clocks = settings["scan_chain_clocks"]
    report.check(len(clocks) == SCAN_CHAINS, "settings/scan_chains", f"{len(clocks)} chains")


def target_side(name):
    for prefixes, side in PIN_SIDES:
        if name.startswith(prefixes):
            return side
    return None


def pin_side(box, die, core):
    x0, y0, x1, y1 = box
    if x0 <= die[0] + 1e-3:
        return "west"
    if x1 >= die[2] - 1e-3:
        return "east"
    if y1 >= die[3] - 1e-3:
        return "north"
    if y0 <= die[1] + 1e-3:
        if x1 <= core[0] + CORNER_SPAN_UM:
            return "south_west"
        return "south" if x1 <= die[2] / 2 else "south_east"
    return "inside"


def check_pins(report, facts):
    die, core = facts["die"][0], facts["core"][0]
    wrong, count = [], 0
    for name, layer, box in facts.get("pin", []):
        side = pin_side(box, die, core)
        wanted = target_side(name)
        count += 1
        if side != wanted and not (wanted == "south" and side == "south_west"):
            wrong.append(f"{name} on {side}")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
    report.check(count > 0 and not wrong, "pins/sides", f"{count} pins" + (f"; {', '.join(wrong[:6])}" if wrong else ""))


def check_outline(report, facts):
    core = facts["core"][0]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = max(width, height) / min(width, height)
    report.check(aspect <= ASPECT_MAX + 1e-6, "outline/aspect", f"{width:.1f} x {height:.1f} um, {aspect:.3f}:1")
    utilization = number(facts["cell_area"][0]) / (width * height)
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "outline/utilization",
                 f"{100 * utilization:.1f}% at the floorplan, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")


def check_macros(report, facts, settings):
    core = facts["core"][0]
    macros = []
    for name, master, orient, box, used in facts.get("macro", []):
        data_edges = set()
        port0_edge, port1_edge = DATA_EDGES.get(orient, (None, None))
        if used[0] or used[1]:
            data_edges.add(port0_edge)
        if used[2]:
            data_edges.add(port1_edge)
        macros.append((name, orient, box, data_edges))

    # Orientation as designed
    orient = settings["macro_orient"]
    designed = list(zip(orient[0::2], orient[1::2]))
    for name, placed, _, _ in macros:
        wanted = [o for pattern, o in designed if fnmatch.fnmatchcase(name, pattern)]
        report.check(len(wanted) == 1 and wanted[0] == placed and placed in DATA_EDGES,
                     f"macro/orient/{name}", f"{placed}, designed {wanted}")
    report.check(len(macros) == 7, "macro/count", f"{len(macros)} macros")

    # Gaps to the core edge
    for name, _, box, edges in macros:
        gaps = {"west": box[0] - core[0], "south": box[1] - core[1],
                "east": core[2] - box[2], "north": core[3] - box[3]}
        bad = []
        for edge, gap in gaps.items():
            least = CHANNEL_BUS_UM if edge in edges else EDGE_GAP_UM
            if gap < -1e-3 or (1e-3 < gap < least - 1e-3) or (edge in edges and gap < least - 1e-3):
                bad.append(f"{edge} {gap:.1f}")
        report.check(not bad, f"macro/edge/{name}", ", ".join(bad) or "flush or clear")

    # Channels between macros that face each other
    for i, (name_a, _, a, edges_a) in enumerate(macros):
        for name_b, _, b, edges_b in macros[i + 1:]:
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            if x_overlap > 0 and y_overlap > 0:
                report.check(False, f"macro/overlap/{name_a}", f"overlaps {name_b}")
            elif x_overlap > 0:
                lower, upper = (a, b) if a[1] < b[1] else (b, a)
                lower_edges, upper_edges = (edges_a, edges_b) if a[1] < b[1] else (edges_b, edges_a)
                gap = upper[1] - lower[3]
                bus = "north" in lower_edges or "south" in upper_edges
                least = CHANNEL_BUS_UM if bus else CHANNEL_MIN_UM
                report.check(gap >= least - 1e-3, f"channel/{name_a}/{name_b}",
                             f"{gap:.1f} um {'bus ' if bus else ''}channel, at least {least:.0f}")
            elif y_overlap > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                report.check(gap >= CHANNEL_MIN_UM - 1e-3, f"channel/{name_a}/{name_b}",
                             f"{gap:.1f} um channel, at least {CHANNEL_MIN_UM:.0f}")


def check_chains(report, facts, settings):
    chains = facts.get("chain", [])
    clocks = settings["scan_chain_clocks"]
    report.check(len(chains) == len(clocks), "scan/chains", f"{len(chains)} scan inputs, {len(clocks)} chains set")
    total = 0
    lengths = {}
    for k, count, chain_clocks, ending, last_first in chains:
        total += count
        domains = chain_clocks[0::2] if chain_clocks else []
        wanted = clocks[k] if k < len(clocks) else None
        lengths.setdefault(wanted, []).append(count)
        report.check(count > 0 and ending and domains == [wanted] and last_first == "0",
                     f"scan/chain/{k}",
                     f"{count} flops on {domains}, ends at {ending or 'nothing'}"
                     + (", last flop is a synchronizer's first stage" if last_first != "0" else ""))
    for clock, counts in lengths.items():
        report.check(max(counts) - min(counts) <= max(1, 0.02 * max(counts)), f"scan/balance/{clock}",
                     f"lengths {min(counts)} to {max(counts)}")
    flops = int(facts["scan_flops"][0])
    report.check(total == flops, "scan/coverage", f"{total} of {flops} scan flops in chains")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets on the flow's databases")
    parser.add_argument("--floorplan", required=True, help="the floorplan stage database")
    parser.add_argument("--placed", help="the placed database, with its scan chains")
    parser.add_argument("--setup", required=True, help="the block's flow settings")
    args = parser.parse_args()
    for path in (args.floorplan, args.placed, args.setup):
        if path and not os.path.isfile(path):
            fail_usage(f"{path} is missing")

    report = Report()
    settings = read_settings(args.setup)
    check_settings(report, settings)

    floorplan = read_facts(args.floorplan, args.setup)
    check_outline(report, floorplan)
    check_macros(report, floorplan, settings)
    check_pins(report, floorplan)

    if args.placed:
        placed = read_facts(args.placed, args.setup)
        check_macros(report, placed, settings)
        check_pins(report, placed)
        check_chains(report, placed, settings)

    print(f"check_floorplan: {'FAIL, ' + str(report.misses) + ' misses' if report.misses else 'PASS'}")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
