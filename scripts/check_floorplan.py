#!/usr/bin/env python3
"""Holds the placed design and the flow settings to the floorplan and scan targets.

Usage: check_floorplan.py PLACED_JSON SETTINGS_TCL [OUTLINE]
OUTLINE is release (the outline frozen with the RTL, the default), compact (release 2.0) or
release21 (release 2.1, the compact outline with the release 2.1 netlist).
Exits 1 on any miss, 2 when an input can't be read.
"""
import json
import re
import subprocess
import sys

# die, core, starting utilization and least gap between lane buffer rows of each outline
OUTLINES = {
    "release": ((0.0, 0.0, 136.08, 190.62), (2.16, 2.16, 133.92, 188.46), 0.46, 10.0),
    "compact": ((0.0, 0.0, 121.716, 170.37), (2.16, 2.16, 119.556, 167.94), 0.58, 7.5),
    "release21": ((0.0, 0.0, 121.716, 170.37), (2.16, 2.16, 119.556, 167.94), 0.588, 7.5),
}
DIE_AREA, CORE_AREA, STARTING_UTILIZATION, LANE_ROW_GAP_UM = OUTLINES["release"]
OUTLINE_TOLERANCE_UM = 0.001
UTILIZATION_TOLERANCE = 0.005
OUTLINE_ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
LANE_BUFFER = "fakeregfile_128x64"
LANE_ORIENT = "MY"
CHAIN_COUNT = 16
TOP_SIGNAL_LAYER = "M7"

PIN_SIDES = [
    (r"^(rxa_|rxb_|clk_rxa$|clk_rxb$|rst_rxa_n$|rst_rxb_n$)", "west"),
    (r"^(east_|clk_core$|rst_core_n$)", "east"),
    (r"^(cfg_|dma_|tx_|scan_|clk_cfg$|rst_cfg_n$)", "north"),
]


def read_settings(path):
    script = (
        "if {![info exists ::env(PLATFORM_DIR)] && ![info exists ::env(FLOW_HOME)]} "
        "{ error {neither PLATFORM_DIR nor FLOW_HOME is set} }\n"
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name.strip())
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def check(report, settings):
    misses = []

    def expect(condition, text):
        if not condition:
            misses.append(text)

    # settings
    expect(abs(float(settings["core_utilization"]) - STARTING_UTILIZATION) < 1e-9,
           f"settings: core_utilization {settings['core_utilization']}, target {STARTING_UTILIZATION}")
    expect(abs(float(settings["outline_aspect"]) - OUTLINE_ASPECT) < 1e-9,
           f"settings: outline_aspect {settings['outline_aspect']}, target {OUTLINE_ASPECT}")
    for key, frozen in (("die_area", DIE_AREA), ("core_area", CORE_AREA)):
        values = [float(value) for value in settings[key].split()]
        expect(len(values) == 4 and all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(values, frozen)),
               f"settings: {key} {settings[key]}, frozen at {' '.join(f'{v:g}' for v in frozen)}")
    expect(float(settings["macro_halo"]) >= HALO_UM, f"settings: macro_halo {settings['macro_halo']} under {HALO_UM} um")
    expect(int(settings["scan_chain_count"]) == CHAIN_COUNT, f"settings: scan_chain_count {settings['scan_chain_count']}")
    low, _, high = settings["signal_layers"].partition("-")
    expect(layer_number(high) == layer_number(TOP_SIGNAL_LAYER) and 1 <= layer_number(low) <= layer_number(high),
           f"settings: signal layers {settings['signal_layers']}, signals must stay on M1 to {TOP_SIGNAL_LAYER}")

    # frozen outline, then utilization and aspect against it
    for key, frozen in (("die", DIE_AREA), ("core", CORE_AREA)):
        box = report[key]
        expect(all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(box, frozen)),
               f"outline: {key} {' '.join(f'{v:g}' for v in box)}, frozen at {' '.join(f'{v:g}' for v in frozen)}")
    x0, y0, x1, y1 = report["die"]
    aspect = (y1 - y0) / (x1 - x0)
    expect(abs(aspect - OUTLINE_ASPECT) <= ASPECT_TOLERANCE * OUTLINE_ASPECT,
           f"outline: height over width {aspect:.3f}, target {OUTLINE_ASPECT}")
    utilization = report["starting_utilization"]
    expect(abs(utilization - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"outline: starting utilization {100 * utilization:.2f}%, target {100 * STARTING_UTILIZATION:g}%")

    # macros
    macros = report["macros"]
    for macro in macros:
        expect(macro["rows_in_halo"] == 0, f"macro {macro['name']}: {macro['rows_in_halo']} rows reach into its {HALO_UM} um halo")
    buffers = [m for m in macros if m["master"] == LANE_BUFFER]
    expect(len(buffers) == 16, f"macros: {len(buffers)} lane buffers, 16 expected")
    for macro in buffers:
        expect(macro["orient"] == LANE_ORIENT, f"macro {macro['name']}: orientation {macro['orient']}, {LANE_ORIENT} expected")
    rows = sorted({round(m["box"][1], 2) for m in buffers})
    expect(len(rows) == 4, f"macros: lane buffers stand in {len(rows)} rows, 4 expected")
    heights = {round(m["box"][3] - m["box"][1], 3) for m in buffers}
    if len(rows) == 4 and len(heights) == 1:
        height = heights.pop()
        for lower, upper in zip(rows, rows[1:]):
            expect(upper - lower - height >= LANE_ROW_GAP_UM,
                   f"macros: lane buffer rows at {lower} and {upper} um are {upper - lower - height:.2f} um apart")
    group_a = [m["box"][3] for m in buffers if m["clocks"].get("wclk") == "clk_rxa"]
    group_b = [m["box"][1] for m in buffers if m["clocks"].get("wclk") == "clk_rxb"]
    expect(len(group_a) == 8 and len(group_b) == 8, "macros: 8 lane buffers expected on each receive clock")
    if group_a and group_b:
        expect(max(group_a) < min(group_b), "macros: group A lane buffers are not all south of group B")

    # pins
    die_middle = (y0 + y1) / 2
    for name, (side, layer, x, y) in report["pins"].items():
        wanted = next((want for pattern, want in PIN_SIDES if re.match(pattern, name)), None)
        expect(wanted is not None, f"pin {name}: no edge is planned for it")
        if wanted:
            expect(side == wanted, f"pin {name}: on the {side} edge, {wanted} expected")
        if name.startswith("rxa_") or name in ("clk_rxa", "rst_rxa_n"):
            expect(y < die_middle, f"pin {name}: group A pin in the north half")
        if name.startswith("rxb_") or name in ("clk_rxb", "rst_rxb_n"):
            expect(y > die_middle, f"pin {name}: group B pin in the south half")

    # scan chains
    chains = report["scan_chains"]
    expect(len(chains) == CHAIN_COUNT, f"scan: {len(chains)} chains, {CHAIN_COUNT} expected")
    per_domain = {}
    for chain in chains:
        domains = chain["domains"]
        label = f"scan chain {chain['port']}"
        expect(chain["length"] > 0, f"{label}: empty")
        expect(len(domains) == 1, f"{label}: crosses clock domains {sorted(domains)}")
        expect("none" not in domains, f"{label}: holds flops without a clock")
        expect(chain["ends_on_scan_out"], f"{label}: does not end on scan_out[{chain['port']}]")
        expect(not chain["last_fed_from_outside"], f"{label}: ends on {chain['last']}, which samples a port or another clock")
        for domain, count in domains.items():
            entry = per_domain.setdefault(domain, [0, 0])
            entry[0] += 1
            entry[1] += count
    expect(report["chained_flops"] == report["scan_flops"],
           f"scan: {report['chained_flops']} of {report['scan_flops']} scan flops are in chains")
    expect(report["plain_flops_left"] == 0, f"scan: {report['plain_flops_left']} flops were not swapped")
    # a small domain still takes a whole chain, which moves the others' shares by up to half a chain
    total = sum(flops for _, flops in per_domain.values())
    for domain, (count, flops) in sorted(per_domain.items()):
        share = CHAIN_COUNT * flops / total if total else 0
        expect(abs(count - share) <= 1.5 or count == 1 and share < 1.0,
               f"scan: {domain} has {count} chains for {flops} flops, {share:.2f} by proportion")

    return misses


def main():
    global DIE_AREA, CORE_AREA, STARTING_UTILIZATION, LANE_ROW_GAP_UM
    if len(sys.argv) not in (3, 4) or len(sys.argv) == 4 and sys.argv[3] not in OUTLINES:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    if len(sys.argv) == 4:
        DIE_AREA, CORE_AREA, STARTING_UTILIZATION, LANE_ROW_GAP_UM = OUTLINES[sys.argv[3]]
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        settings = read_settings(sys.argv[2])
        misses = check(report, settings)
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    x0, y0, x1, y1 = report["die"]
    print(f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um, height over width {(y1 - y0) / (x1 - x0):.3f} "
          f"(target {OUTLINE_ASPECT}), starting utilization {100 * report['starting_utilization']:.2f}% "
          f"(target {100 * STARTING_UTILIZATION:g}%)")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_floorplan: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
