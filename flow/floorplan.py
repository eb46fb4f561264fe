#!/usr/bin/env python3
"""Floorplan of rbd_top: outline, macro stacks, placement regions and pin sides."""

import argparse
import math
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

FLOW = Path(__file__).resolve().parent
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
MACRO_48 = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MACRO_32 = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# rows and sites of sg13g2_stdcell
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42

# die to core inset, on the site and track grids
CORE_INSET_X = 10 * SITE_WIDTH
CORE_INSET_Y = 12 * TRACK_Y

# columns, from the core's west edge
WEST_STRIP = 60.0
WEST_COLUMN = 600.0
EAST_COLUMN = 420.0
# Each macro needs a channel of at least 60 um below it. In two trial placements of the first
# netlist, 75 um had 31% and 47% less global-route overflow, most of it at the channel mouths.
CHANNEL = 75.0
SOUTH_BAND = 120.0
PRODUCT_WIDTH = 120.0
POWER_WIDTH = 80.0
CLOCK_CORNER = (160.0, 100.0)
MACRO_HALO = 4.0

WEST_STACK = ["u_rng_buf_a01", "u_rng_buf_a23", "u_rng_buf_b01", "u_rng_buf_b23", "u_br_buf01", "u_br_buf23"]
EAST_STACK = ["u_profile0", "u_profile1", "u_profile2", "u_profile3"]

# port groups, placed by make_plan on an edge interval each
PIN_PATTERNS = {
    "clock_test_west": ["clk", "apb_clk", "rst_n", "apb_rst_n", "test_mode", "scan_en", "scan_phase*"],
    "clock_test_south": ["scan_in*", "scan_out*"],
    "tone": ["tone_*"],
    "result": ["res_*"],
    "apb": ["apb_p*"],
}


@dataclass
class Box:
    x0: float
    y0: float
    x1: float
    y1: float

    def tcl(self):
        return f"{self.x0:.3f} {self.y0:.3f} {self.x1:.3f} {self.y1:.3f}"


@dataclass
class Plan:
    die: Box
    core: Box
    macros: dict = field(default_factory=dict)
    halos: dict = field(default_factory=dict)
    regions: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    notes: list = field(default_factory=list)


def macro_size(name):
    text = (SRAM_LEF / f"{name}.lef").read_text()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def make_plan(cell_area, utilization, lanes, channel=CHANNEL, aspect=1.5):
    width_48, height_48 = macro_size(MACRO_48)
    width_32, height_32 = macro_size(MACRO_32)
    macro_area = len(WEST_STACK) * width_48 * height_48 + len(EAST_STACK) * width_32 * height_32

    # outline from the area at the target utilization
    core_area = (cell_area + macro_area) / utilization
    rows = round(math.sqrt(core_area / aspect) / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    die_height = round(core_height + 2 * CORE_INSET_Y, 3)
    die_width = round(aspect * die_height, 3)
    core_width = snap_down(die_width - 2 * CORE_INSET_X, SITE_WIDTH)
    die = Box(0.0, 0.0, die_width, die_height)
    core = Box(CORE_INSET_X, CORE_INSET_Y, CORE_INSET_X + core_width, CORE_INSET_Y + core_height)
    plan = Plan(die, core)

    west_pitch = height_48 + channel
    east_pitch = height_32 + channel
    west_stack = len(WEST_STACK) * west_pitch
    east_stack = len(EAST_STACK) * east_pitch
    plan.notes.append(f"core {core_width:.2f} x {core_height:.2f} um, {core_width * core_height / 1e6:.4f} mm2, "
                      f"die {die_width:.2f} x {die_height:.2f} um (aspect {die_width / die_height:.4f})")
    plan.notes.append(f"cells {cell_area / 1e6:.4f} mm2 + macros {macro_area / 1e6:.4f} mm2 "
                      f"= {100 * (cell_area + macro_area) / (core_width * core_height):.2f}% of the core")
    plan.notes.append(f"west stack {len(WEST_STACK)} x ({height_48} + {channel}) = {west_stack:.2f} um, "
                      f"leaves {core_height - west_stack:.2f} um for the south band")
    plan.notes.append(f"east stack {len(EAST_STACK)} x ({height_32} + {channel}) = {east_stack:.2f} um, "
                      f"leaves {core_height - east_stack:.2f} um for peak search and result")
    if west_stack + SOUTH_BAND > core_height:
        sys.exit(f"floorplan: west stack {west_stack:.1f} um and south band {SOUTH_BAND} um exceed the core height")
    if width_48 > WEST_COLUMN or width_32 > EAST_COLUMN:
        sys.exit("floorplan: a macro is wider than its column")

    # Macro stacks from the north edge, each with its channel below. The bottoms lie on the
    # row grid, so that every channel holds whole rows and is at least channel high.
    west_x = core.x0 + WEST_STRIP
    east_x = core.x1 - width_32
    for stack, x, (width, height) in ((WEST_STACK, west_x, (width_48, height_48)),
                                      (EAST_STACK, east_x, (width_32, height_32))):
        top = core.y1
        for wrapper in stack:
            y = core.y0 + snap_down(top - height - core.y0, ROW_HEIGHT)
            plan.macros[wrapper] = Box(x, y, x + width, y + height)
            top = y - channel
    for wrapper, box in plan.macros.items():
        plan.halos[wrapper] = Box(max(core.x0, box.x0 - MACRO_HALO), max(core.y0, box.y0 - MACRO_HALO),
                                  min(core.x1, box.x1 + MACRO_HALO), min(core.y1, box.y1 + MACRO_HALO))

    # lanes as horizontal strips in the centre, north to south
    centre_x0 = core.x0 + WEST_STRIP + WEST_COLUMN
    centre_x1 = core.x1 - EAST_COLUMN
    lane_x0 = centre_x0 + PRODUCT_WIDTH
    lane_x1 = centre_x1 - POWER_WIDTH
    lane_top = core.y1
    lane_bottom = core.y0 + SOUTH_BAND
    strip = snap_down((lane_top - lane_bottom) / lanes, ROW_HEIGHT)
    for lane in range(lanes):
        y1 = lane_top - lane * strip
        plan.regions[f"lane{lane}"] = (Box(lane_x0, y1 - strip, lane_x1, y1), "lane", lane)
    plan.notes.append(f"centre {centre_x1 - centre_x0:.2f} um wide, lane strips {lane_x1 - lane_x0:.2f} x {strip:.2f} um")

    # Clocking and reset synchronizers in the southwest corner. The tone input gets no region:
    # its registers alone outgrow the rows of the west strip, which keeps only the rows of
    # the channels, and its pins and macros hold it to the west anyway.
    plan.regions["clocking"] = (Box(core.x0, core.y0, core.x0 + CLOCK_CORNER[0], core.y0 + CLOCK_CORNER[1]),
                                "clocking", None)

    # pin intervals along each edge, in die coordinates
    east_bottom = core.y1 - east_stack
    plan.pins["clock_test_west"] = ("left", (core.y0 + 5.0, core.y0 + 45.0))
    plan.pins["clock_test_south"] = ("bottom", (core.x0 + 5.0, core.x0 + 165.0))
    plan.pins["tone"] = ("left", (core.y0 + SOUTH_BAND, core.y1 - 20.0))
    plan.pins["result"] = ("right", (core.y0 + 40.0, east_bottom - 20.0))
    plan.pins["apb"] = ("bottom", (centre_x0 + 100.0, centre_x1 - 100.0))
    return plan


# instance patterns, on names with the escapes removed
REGION_PATTERNS = {
    "clocking": r"^(u_test_clock|u_core_reset|u_apb_reset)[./]",
}
LANE_PATTERN = r"^(?:[gu]_lanes?\[{lane}\][./]|u_lane_{lane}[./])"


def write_outline(plan, path):
    core = plan.core
    lines = [
        "# Generated by flow/floorplan.py; edit the generator, not this file.",
        f"export DIE_AREA = {plan.die.tcl()}",
        f"export CORE_AREA = {core.tcl()}",
        "",
    ]
    path.write_text("\n".join(lines))


def write_floorplan(plan, lanes, path):
    out = [
        "# Generated by flow/floorplan.py; edit the generator, not this file.",
        "set block [ord::get_db_block]",
        "set ::region_members [dict create]",
        "",
        "proc dbu {microns} {",
        "  return [ord::microns_to_dbu $microns]",
        "}",
        "",
        "proc plain_name {inst} {",
        "  return [string map {\\\\ {}} [$inst getName]]",
        "}",
        "",
        "proc find_macro {wrapper} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[$inst isBlock] && [regexp \"^${wrapper}\\[./\\]u_macro\\$\" [plain_name $inst]]} {",
        "      lappend found $inst",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    error \"floorplan: [llength $found] macros match ${wrapper}\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
        "proc place_sram {wrapper x y} {",
        "  set inst [find_macro $wrapper]",
        "  $inst setOrient R0",
        "  $inst setLocation [dbu $x] [dbu $y]",
        "  $inst setPlacementStatus FIRM",
        "}",
        "",
        "proc keep_out {x0 y0 x1 y1} {",
        "  odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]",
        "}",
        "",
        "# A flat netlist names only its registers by instance, so a region takes the cells it",
        "# matches by name and then the logic that feeds them alone, traced back to registers.",
        "proc make_region {name x0 y0 x1 y1 pattern} {",
        "  set block [ord::get_db_block]",
        "  set region [odb::dbRegion_create $block $name]",
        "  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]",
        "  $region setRegionType INCLUSIVE",
        "  set members {}",
        "  foreach inst [$block getInsts] {",
        "    if {![$inst isBlock] && [regexp $pattern [plain_name $inst]]} {",
        "      lappend members $inst",
        "    }",
        "  }",
        "  if {[llength $members] == 0} {",
        "    error \"floorplan: no cell matches region $name ($pattern)\"",
        "  }",
        "  dict set ::region_members $region $members",
        "}",
        "",
        "proc claim_cones {} {",
        "  set owner [dict create]",
        "  dict for {region members} $::region_members {",
        "    foreach inst $members {",
        "      dict set owner $inst $region",
        "    }",
        "  }",
        "  set seeds $owner",
        "  set shared {}",
        "  dict for {region members} $::region_members {",
        "    set pending $members",
        "    while {[llength $pending] > 0} {",
        "      set inst [lindex $pending end]",
        "      set pending [lreplace $pending end end]",
        "      foreach iterm [$inst getITerms] {",
        "        if {![$iterm isInputSignal] || [$iterm getNet] eq \"NULL\"} {",
        "          continue",
        "        }",
        "        foreach driver [[$iterm getNet] getITerms] {",
        "          if {![$driver isOutputSignal]} {",
        "            continue",
        "          }",
        "          set source [$driver getInst]",
        "          if {[$source isBlock] || [[$source getMaster] isSequential] || [dict exists $seeds $source]} {",
        "            continue",
        "          }",
        "          if {![dict exists $owner $source]} {",
        "            dict set owner $source $region",
        "            lappend pending $source",
        "          } elseif {[dict get $owner $source] ne $region && [dict get $owner $source] ne \"shared\"} {",
        "            dict set owner $source shared",
        "            lappend shared $source",
        "          }",
        "        }",
        "      }",
        "    }",
        "  }",
        "",
        "  # logic behind a shared cell is shared too",
        "  while {[llength $shared] > 0} {",
        "    set inst [lindex $shared end]",
        "    set shared [lreplace $shared end end]",
        "    foreach iterm [$inst getITerms] {",
        "      if {![$iterm isInputSignal] || [$iterm getNet] eq \"NULL\"} {",
        "        continue",
        "      }",
        "      foreach driver [[$iterm getNet] getITerms] {",
        "        set source [$driver getInst]",
        "        if {[$driver isOutputSignal] && [dict exists $owner $source] && ![dict exists $seeds $source]",
        "            && [dict get $owner $source] ne \"shared\"} {",
        "          dict set owner $source shared",
        "          lappend shared $source",
        "        }",
        "      }",
        "    }",
        "  }",
        "",
        "  # a group of the same name lists the members in the DEF",
        "  set groups [dict create]",
        "  dict for {region members} $::region_members {",
        "    dict set groups $region [odb::dbGroup_create $region [$region getName]]",
        "  }",
        "  dict for {inst region} $owner {",
        "    if {$region ne \"shared\"} {",
        "      $region addInst $inst",
        "      [dict get $groups $region] addInst $inst",
        "    }",
        "  }",
        "  dict for {region members} $::region_members {",
        "    set area 0.0",
        "    foreach inst [$region getRegionInsts] {",
        "      set master [$inst getMaster]",
        "      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]",
        "    }",
        "    set box [lindex [$region getBoundaries] 0]",
        "    set room [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]",
        "    puts [format \"floorplan: region %s holds %d cells of %.0f um2, %.1f%% of its box\" \\",
        "      [$region getName] [llength [$region getRegionInsts]] $area [expr {100.0 * $area / $room}]]",
        "  }",
        "}",
        "",
        "# west column: ranging set A, set B, then the BR tiles, from the north edge",
    ]
    for wrapper in WEST_STACK:
        box = plan.macros[wrapper]
        out.append(f"place_sram {wrapper} {box.x0:.3f} {box.y0:.3f}")
    out += ["", "# east column: delay profiles of root slots 0 to 3"]
    for wrapper in EAST_STACK:
        box = plan.macros[wrapper]
        out.append(f"place_sram {wrapper} {box.x0:.3f} {box.y0:.3f}")
    out += ["", "# macro halos"]
    for wrapper, box in plan.halos.items():
        out.append(f"keep_out {box.tcl()}")
    out += ["", "# lane strips, north to south"]
    for name, (box, kind, lane) in plan.regions.items():
        if kind == "lane":
            pattern = LANE_PATTERN.format(lane=lane)
            out.append(f"make_region {name} {box.tcl()} {{{pattern}}}")
    out += ["", "# clocking at the southwest corner"]
    for name, (box, kind, lane) in plan.regions.items():
        if kind != "lane":
            out.append(f"make_region {name} {box.tcl()} {{{REGION_PATTERNS[kind]}}}")
    out += [
        "claim_cones",
        "",
        "# the lane count of the netlist must match the plan",
        "set extra 0",
        "foreach inst [$block getInsts] {",
        f"  if {{[regexp {{{LANE_PATTERN.format(lane=lanes)}}} [plain_name $inst]]}} {{",
        "    incr extra",
        "  }",
        "}",
        "if {$extra > 0} {",
        f"  error \"floorplan: the netlist has more than {lanes} lanes\"",
        "}",
        "",
    ]
    path.write_text("\n".join(out))


def write_pins(plan, path):
    out = [
        "# Generated by flow/floorplan.py; edit the generator, not this file.",
        "proc port_names {patterns} {",
        "  set names {}",
        "  foreach port [get_ports $patterns] {",
        "    lappend names [get_name $port]",
        "  }",
        "  return $names",
        "}",
        "",
    ]
    labels = {
        "clock_test_west": "clocks, resets and test mode at the southwest corner",
        "clock_test_south": "scan ports at the southwest corner",
        "tone": "tone input on the west edge",
        "result": "results on the east edge, below the profile macros",
        "apb": "APB on the south edge",
    }
    for key, (side, (start, end)) in plan.pins.items():
        patterns = " ".join(PIN_PATTERNS[key])
        out.append(f"# {labels[key]}")
        out.append(f"set_io_pin_constraint -region {side}:{start:.2f}-{end:.2f} -pin_names [port_names {{{patterns}}}]")
        out.append("")
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # The layout built against 150 MHz: its first routed layout, with the spares and
    # after the timing ECO, came to 883,567 um2 of cells without filler (run record r11),
    # against release 1.3's 872,737 um2 at 140 MHz. 883,600 um2 at 54% gives 361 rows.
    parser.add_argument("--cell-area", type=float, default=883600.0,
                        help="standard-cell area of the routed design without fill, um2")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--channel", type=float, default=CHANNEL, help="least channel below each macro, um")
    parser.add_argument("--out", type=Path, default=FLOW)
    args = parser.parse_args()

    plan = make_plan(args.cell_area, args.utilization, args.lanes, args.channel)
    args.out.mkdir(parents=True, exist_ok=True)
    write_outline(plan, args.out / "outline.mk")
    write_floorplan(plan, args.lanes, args.out / "floorplan.tcl")
    write_pins(plan, args.out / "pins.tcl")
    for note in plan.notes:
        print(f"floorplan: {note}")


if __name__ == "__main__":
    main()
