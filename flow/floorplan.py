#!/usr/bin/env python3
"""Floorplan of the lane partition or of the top, sized from the synthesized netlist."""

import argparse
import json
import math
import os
import re

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")

LANE_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TOP_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
VERTICAL_PITCH = 0.48
HORIZONTAL_PITCH = 0.42

# lane targets
LANE_UTILIZATION = 0.52
LANE_MARGIN = (7.68, 7.56)
LANE_SRAM_HALO = 20.0
LANE_COLUMN_MIN = 150.0

# strip targets
STRIP_ASPECT = 5.0
WEST_COLUMN = 80.0
EAST_COLUMN = 40.0
NORTH_CHANNEL = 100.0
SOUTH_CHANNEL = 80.0
LANE_CHANNEL = 30.0
# beside the centre region every wire between the south channel and the centre band turns north, since
# the south row of the working set blocks Metal2 to Metal4; at 30 um this channel overflowed
CENTRE_CHANNEL = 60.0
CENTRE_GAP = 280.0
TOP_SRAM_HALO = 40.0
LANE_HALO = 4.0
LANE_SOUTH_PINS = ["ev_*", "seq_*", "ro_start", "ro_bank", "clear_start"]
LANE_NORTH_PINS = ["cfg_*", "bist_*", "ro_valid", "ro_bin*", "ro_data*", "ro_sat", "lane_ready", "stat_*"]
WEST_UNITS = ["u_reg_front.*", "u_front_reset.*", "u_tap.*", "u_tap_reset.*"]
CENTRE_SOUTH_UNITS = ["u_seqgen.*"]
GAP_UNITS = ["u_regs.*"]
EAST_REGISTERS = ["u_seqgen.gate_out*"]
TOP_MARGIN = (7.68, 7.56)


def snap(value, step, up=True):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_areas(netlist, sizes):
    cells = 0.0
    macros = 0.0
    count = 0
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(netlist) as handle:
        text = handle.read()
    for master, _ in instance.findall(text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("sg13g2_"):
            cells += width * height
            count += 1
        else:
            macros += width * height
    return cells, macros, count


def lane_height(core_area, top_sram):
    # the strip's width follows the lane's: solve width = aspect x height for the lane height
    centre = 2 * top_sram[0] + CENTRE_GAP
    fixed = WEST_COLUMN + EAST_COLUMN + 2 * LANE_CHANNEL + 2 * CENTRE_CHANNEL + centre
    channels = NORTH_CHANNEL + SOUTH_CHANNEL
    b = STRIP_ASPECT * channels - fixed
    return (-b + math.sqrt(b * b + 16 * STRIP_ASPECT * core_area)) / (2 * STRIP_ASPECT)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


PIN_PROCS = """\
set ::block [ord::get_db_block]

proc ports_matching {patterns} {
  set names {}
  foreach term [$::block getBTerms] {
    set name [$term getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return [lsort -dictionary $names]
}

proc is_placed {name} {
  foreach pin [[$::block findBTerm $name] getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} { return 1 }
  }
  return 0
}

# ports already placed by an earlier row keep their place
proc place_row {names layer edge low high} {
  set names [lmap name $names { expr {[is_placed $name] ? [continue] : $name} }]
  if {![llength $names]} { return }
  set die [$::block getDieArea]
  set step [expr {($high - $low) / [llength $names]}]
  set pitch [expr {$edge in {north south} ? %(vertical)s : %(horizontal)s}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    set on_track [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $on_track [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $on_track [ord::dbu_to_microns [$die yMax]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $on_track] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $on_track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

"""


def pin_script(rows):
    lines = [PIN_PROCS % {"vertical": VERTICAL_PITCH, "horizontal": HORIZONTAL_PITCH}]
    for label, patterns, edge, low, high in rows:
        layer = "Metal4" if edge in ("north", "south") else "Metal3"
        lines.append(f"# {label}")
        lines.append(f"place_row [ports_matching {tcl_list(patterns)}] {layer} {edge} {low:.2f} {high:.2f}")
        lines.append("")
    return "\n".join(lines)


MACRO_PROCS = """\
set ::block [ord::get_db_block]

proc macros_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc put {name x y orientation} {
  set inst [$::block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "placed $name at $x $y $orientation"
}

"""


REGION_PROCS = """\
proc instances_named {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $inst; break }
    }
  }
  return $found
}

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

# registers that drive only this lane's pins of the given names, and registers that take them
proc lane_registers {lane patterns} {
  set found {}
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} { set wanted 1; break }
    }
    set net [$iterm getNet]
    if {!$wanted || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $lane || ![is_register $inst]} continue
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
        if {[lsort -unique $loads] eq [list $lane]} { lappend found $inst }
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend found $inst
      }
    }
  }
  return [lsort -unique $found]
}

# adds the logic that feeds nothing but the given cells, so that it is placed with them
proc with_own_logic {members} {
  set inside [dict create]
  foreach inst $members { dict set inside [$inst getName] 1 }
  set work $members
  while {[llength $work]} {
    set work [lassign $work inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        if {[dict exists $inside [$driver getName]] || [[$driver getMaster] isBlock] || [is_register $driver]} continue
        set own 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} { set own 0 }
          }
        }
        if {$own} {
          dict set inside [$driver getName] 1
          lappend members $driver
          lappend work $driver
        }
      }
    }
  }
  return $members
}

# the placer keeps the members inside the boxes; other cells may use them too
proc guide {name boxes members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  }
  set group [odb::dbGroup_create $region $name]
  set members [lmap inst $members { expr {[$inst getGroup] eq "NULL" ? $inst : [continue]} }]
  foreach inst $members { $group addInst $inst }
  puts "guide $name: [llength $members] cells"
}

"""


def write(out, name, text):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(text)


def lane_floorplan(args, sizes):
    cells, macros, count = netlist_areas(args.netlist, sizes)
    sram = sizes[LANE_SRAM]
    core_area = (cells + macros) / LANE_UTILIZATION
    height = snap(lane_height(core_area, sizes[TOP_SRAM]), ROW_HEIGHT)
    height = max(height, snap(2 * sram[1] + 4 * LANE_SRAM_HALO, ROW_HEIGHT))
    width = snap(max(core_area / height, sram[0] + LANE_SRAM_HALO + LANE_COLUMN_MIN), SITE_WIDTH)
    margin_x, margin_y = LANE_MARGIN
    core = (margin_x, margin_y, round(margin_x + width, 3), round(margin_y + height, 3))
    die = (0.0, 0.0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3))

    # both banks against the west (outer) side, pins towards the band between them
    north_y = round(core[3] - sram[1], 3)
    column_low = core[0] + sram[0] + LANE_SRAM_HALO
    column_high = core[2]
    macros_tcl = MACRO_PROCS + "\n".join([
        "# banks along the outer side, north one upright and south one flipped, pins facing the band",
        f"set banks [macros_of {LANE_SRAM}]",
        f"put [lindex $banks 0] {core[0]:.3f} {north_y:.3f} R0",
        f"put [lindex $banks 1] {core[0]:.3f} {core[1]:.3f} MX",
        "",
    ])

    middle = (column_low + column_high) / 2
    pins = pin_script([
        ("clock, middle of the column's south edge", ["clk"], "south", middle - 2, middle + 2),
        ("events, reset and sequence broadcast, south edge of the column",
         ["rst_n", "ev_*", "seq_*", "ro_start", "ro_bank", "clear_start"], "south", column_low, middle - 4),
        ("readout, status and MBIST results, north edge of the column",
         ["ro_valid", "ro_bin*", "ro_data*", "ro_sat", "lane_ready", "stat_*", "bist_fail*"],
         "north", middle, column_high),
        ("configuration, MBIST commands and scan, north edge of the column",
         ["cfg_*", "bist_*", "scan_*", "test_mode"], "north", column_low, middle),
    ])

    figures = {
        "level": "lane",
        "cell_area_um2": round(cells, 1),
        "cells": count,
        "macro_area_um2": round(macros, 1),
        "utilization": LANE_UTILIZATION,
        "die": die,
        "core": core,
        "column": [round(column_low, 3), round(column_high, 3)],
        "sram_halo_um": LANE_SRAM_HALO,
    }
    return die, core, macros_tcl, pins, figures, (LANE_SRAM_HALO, LANE_SRAM_HALO)




def top_floorplan(args, sizes):
    cells, macros, count = netlist_areas(args.netlist, sizes)
    lane = sizes["tbims_lane"]
    sram = sizes[TOP_SRAM]
    margin_x, margin_y = TOP_MARGIN

    # west to east: west column, lane 0, lane 1, centre region, lane 2, lane 3, east column
    x = margin_x + WEST_COLUMN
    lanes = []
    for index in range(4):
        lanes.append(round(x, 3))
        x += lane[0]
        if index == 1:
            x += CENTRE_CHANNEL
            centre_low = x
            x += 2 * sram[0] + CENTRE_GAP
            centre_high = x
            x += CENTRE_CHANNEL
        else:
            x += LANE_CHANNEL
    x += EAST_COLUMN - LANE_CHANNEL
    width = snap(x - margin_x, SITE_WIDTH)
    lane_y = snap(margin_y + SOUTH_CHANNEL, ROW_HEIGHT) + 0.0
    height = snap(lane_y - margin_y + lane[1] + NORTH_CHANNEL, ROW_HEIGHT)
    core = (margin_x, margin_y, round(margin_x + width, 3), round(margin_y + height, 3))
    die = (0.0, 0.0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3))

    band_low = lane_y
    band_high = lane_y + lane[1]
    right_column = centre_high - sram[0]
    lines = [
        "# lanes west to east; lanes 2 and 3 mirrored so that every readout column faces the centre",
        "set lanes [macros_of tbims_lane]",
    ]
    for index, lane_x in enumerate(lanes):
        orientation = "R0" if index < 2 else "MY"
        lines.append(f"put [lindex $lanes {index}] {lane_x:.3f} {band_low:.3f} {orientation}")
    lines += [
        "",
        "# working set in two columns and two rows, pins facing the band between the rows",
        f"set banks [macros_of {TOP_SRAM}]",
        f"put [lindex $banks 0] {centre_low:.3f} {band_low:.3f} MX",
        f"put [lindex $banks 1] {right_column:.3f} {band_low:.3f} MX",
        f"put [lindex $banks 2] {centre_low:.3f} {band_high - sram[1]:.3f} R0",
        f"put [lindex $banks 3] {right_column:.3f} {band_high - sram[1]:.3f} R0",
        "",
    ]
    # Each lane's own registers stand in the channel beside its pins: the event pin registers and the
    # sequence broadcast under it, and the readout, status, configuration and MBIST registers over it.
    # The register port front end and the TAP stay in the west column with their pins.
    lane_top = band_low + lane[1]
    lines += [
        "# registers beside their lanes and pins",
        "set lanes [lmap name [macros_of tbims_lane] { $::block findInst $name }]",
    ]
    for index, lane_x in enumerate(lanes):
        low, high = lane_x, lane_x + lane[0]
        lines.append(f"guide south_{index} {{{{{low:.3f} {core[1]:.3f} {high:.3f} {band_low - LANE_HALO:.3f}}}}} "
                     f"[with_own_logic [lane_registers [lindex $lanes {index}] {{{' '.join(LANE_SOUTH_PINS)}}}]]")
        lines.append(f"guide north_{index} {{{{{low:.3f} {lane_top + LANE_HALO:.3f} {high:.3f} {core[3]:.3f}}}}} "
                     f"[with_own_logic [lane_registers [lindex $lanes {index}] {{{' '.join(LANE_NORTH_PINS)}}}]]")
    # The narrow channels between the lanes, and beside the centre region, hold no cells: their tracks
    # are left to the few wires that must cross the strip, and repair buffers go to the long channels.
    lines.append("")
    lines.append("# no cells between the lanes")
    edges = [(lane_x, lane_x + lane[0]) for lane_x in lanes] + [(centre_low, centre_high)]
    edges.sort()
    for (_, west_edge), (east_edge, _) in zip(edges, edges[1:]):
        lines.append(f"odb::dbBlockage_create $::block {{*}}[lmap value {{{west_edge:.3f} {band_low:.3f} "
                     f"{east_edge:.3f} {lane_top:.3f}}} {{ ord::microns_to_dbu $value }}]")
    # The sequence generator stands in the south channel under the centre region, from where the broadcast
    # runs along the channel to every lane without turning into the narrow channels beside the lanes. The
    # register block stands in the gap between the working-set columns above it, since its read
    # multiplexer gathers some 450 bits and, packed into the channel, made a wall of overflow across it.
    # The gate pulse register stands in the east column by its pin, so that the pulse leaves the block a
    # clock-to-output after the edge; the wire from the sequence generator is on its input side.
    lines.append(f"guide east {{{{{lanes[3] + lane[0] + LANE_HALO:.3f} {band_low:.3f} {core[2]:.3f} {band_high:.3f}}}}} "
                 f"[instances_named {{{' '.join(EAST_REGISTERS)}}}]")
    gap = (centre_low + sram[0] + TOP_SRAM_HALO, centre_high - sram[0] - TOP_SRAM_HALO)
    gap_box = f"{{{gap[0]:.3f} {core[1]:.3f} {gap[1]:.3f} {(band_low + band_high) / 2:.3f}}}"
    lines.append(f"guide centre_south {{{{{centre_low:.3f} {core[1]:.3f} {centre_high:.3f} {band_low - LANE_HALO:.3f}}} "
                 f"{gap_box}}} [with_own_logic [instances_named {{{' '.join(CENTRE_SOUTH_UNITS)}}}]]")
    lines.append(f"guide gap {{{gap_box}}} [with_own_logic [instances_named {{{' '.join(GAP_UNITS)}}}]]")
    lines.append("")
    lines.append("# units of the centre and of the west column")
    lines += [
        f"guide west {{{{{core[0]:.3f} {core[1]:.3f} {lanes[0] - LANE_HALO:.3f} {core[3]:.3f}}}}} "
        f"[with_own_logic [instances_named {{{' '.join(WEST_UNITS)}}}]]",
        "",
    ]
    macros_tcl = MACRO_PROCS + REGION_PROCS + "\n".join(lines)

    # the column of each lane: east of its banks for lanes 0 and 1, west of them for the mirrored pair
    lane_column = lane[0] - (sizes[LANE_SRAM][0] + LANE_MARGIN[0] + LANE_SRAM_HALO)
    rows = []
    for index, lane_x in enumerate(lanes):
        if index < 2:
            low, high = lane_x + lane[0] - lane_column, lane_x + lane[0]
        else:
            low, high = lane_x, lane_x + lane_column
        rows.append((f"events of lane {index}, under its column", [f"ev{index}_*"], "south", low, high))
    middle = (core[0] + core[2]) / 2
    gap_low = centre_low + sram[0]
    gap_high = centre_high - sram[0]
    rows += [
        ("clock, middle of the south edge", ["clk"], "south", middle - 2, middle + 2),
        ("output stream, north edge over the gap between the working-set columns",
         ["out_*"], "north", gap_low, gap_high),
        ("gate pulse, east edge", ["gate_out"], "east", band_low, band_high),
        ("register port, core reset, TAP and scan, west edge",
         ["rst_n", "reg_*", "tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_*"],
         "west", core[1], core[3]),
    ]
    pins = pin_script(rows)
    figures = {
        "level": "top",
        "cell_area_um2": round(cells, 1),
        "cells": count,
        "macro_area_um2": round(macros, 1),
        "die": die,
        "core": core,
        "lanes_x": lanes,
        "lane_y": band_low,
        "centre": [centre_low, centre_high],
        "sram_halo_um": TOP_SRAM_HALO,
        "blocks": {
            "lanes": [[lane_x, band_low, round(lane_x + lane[0], 3), round(lane_top, 3)] for lane_x in lanes],
            "srams": [[x, y, round(x + sram[0], 3), round(y + sram[1], 3)]
                      for x in (centre_low, right_column) for y in (band_low, round(band_high - sram[1], 3))],
        },
        "aspect": round((die[2] - die[0]) / (die[3] - die[1]), 2),
    }
    return die, core, macros_tcl, pins, figures, (LANE_HALO, TOP_SRAM_HALO)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-lef")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM_DIR, "lef", "sg13g2_stdcell.lef"),
            os.path.join(SRAM_DIR, "lef", LANE_SRAM + ".lef"),
            os.path.join(SRAM_DIR, "lef", TOP_SRAM + ".lef")]
    if args.lane_lef:
        lefs.append(args.lane_lef)
    sizes = lef_sizes(lefs)

    plan = lane_floorplan if args.level == "lane" else top_floorplan
    die, core, macros_tcl, pins, figures, (macro_halo, sram_halo) = plan(args, sizes)

    os.makedirs(args.out, exist_ok=True)
    write(args.out, "floorplan.mk", "\n".join([
        f"export DIE_AREA = {' '.join(f'{value:.3f}' for value in die)}",
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}",
        f"export FOOTPRINT_TCL = {os.path.abspath(os.path.join(args.out, 'pins.tcl'))}",
        "export LOAD_ADDITIONAL_FILES = 0",
        f"export MACRO_HALO = {macro_halo}",
        f"export SRAM_HALO = {sram_halo}",
        "",
    ]))
    write(args.out, "macros.tcl", macros_tcl)
    write(args.out, "pins.tcl", pins)
    write(args.out, "floorplan.json", json.dumps(figures, indent=2) + "\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
