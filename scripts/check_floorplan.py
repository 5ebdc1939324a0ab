#!/usr/bin/env python3

import argparse
import copy
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
PLACEMENT_GROWTH = 0.04              # cells that placement repair may add, as a share of the core
ASPECTS = {"landscape": (1.5, "3:2"), "portrait": (2 / 3, "2:3")}     # core width over height
REPLAY_CHANNEL = 160.0
COMPRESSOR_CHANNEL = 120.0
CHANNEL_DENSITY = 0.50
CORE_CHAINS = 7
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
SCAN_FLOP = "sg13g2_sdfrbpq_"
PLAIN_FLOP = "sg13g2_df"
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
INVERTING = "sg13g2_inv_"
FILLERS = ("sg13g2_fill", "sg13g2_decap")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
BANK_ORIENTATIONS = {"landscape": ("FS", "FS", "N", "N"), "portrait": ("FS", "N", "FS", "N")}
REGIONS = {"replay_manager": "u_replay.u_manager.", "ring": "u_ring."}
# The descriptor's capture flops stay by its pins, outside the manager's region.
REGION_KEEP_OUT = {"replay_manager": ("u_replay.u_manager.entry_start", "u_replay.u_manager.entry_words",
                                      "u_replay.u_manager.rel_addr")}
NORTH_PREFIXES = ("ring_", "scan_", "test_mode", "core_clk", "core_rst_n", "ring_clk", "ring_rst_n")
TOLERANCE = 0.01                     # um, for edges that must meet


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.sites = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = site = None
        direction = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    macro = words[1]
                elif line.startswith("SITE ") and macro is None:
                    site = words[1]
                elif macro and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    self.block.add(macro)
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if macro and pin is None:
                        self.size[macro] = size
                    elif site:
                        self.sites[site] = size
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    direction = None
                elif pin and words[0] == "DIRECTION":
                    direction = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if direction == "OUTPUT":
                            self.outputs[macro].add(pin)
                        elif direction == "INPUT":
                            self.inputs[macro].add(pin)
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None


SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS")


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}          # name: [master, x, y, orient]
        self.pins = {}                # name: [net, layers, x, y, direction]
        self.nets = {}                # name: list of (component or PIN, pin)
        self.net_layers = set()
        self.other_layers = set()     # layers named by tracks and supply wiring
        self.regions = {}             # name: list of boxes
        self.groups = {}              # name: [region, members]


def read_def(path, lef):
    layout = Layout()
    with open(path) as source:
        tokens = source.read().split()
    position = 0
    section = None

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    while position < len(tokens):
        word = tokens[position]
        if word == "END" and position + 1 < len(tokens) and tokens[position + 1] == section:
            section = None
            position += 2
            continue
        if section is None:
            if word == "END":
                break
            if word in SECTIONS:
                section = word
                if word != "PROPERTYDEFINITIONS":
                    _, position = statement(position)
                else:
                    position += 1
                continue
            words, position = statement(position)
            if word == "UNITS":
                layout.units = float(words[3])
            elif word == "DIEAREA":
                numbers = [float(value) / layout.units for value in words if re.fullmatch(r"-?\d+", value)]
                layout.die = numbers[:4]
            elif word == "ROW":
                site_width = lef.sites[words[2]][0]
                row_height = lef.sites[words[2]][1]
                x = float(words[3]) / layout.units
                y = float(words[4]) / layout.units
                layout.rows.append((x, y, x + int(words[7]) * site_width, y + row_height))
            elif word == "TRACKS":
                layout.other_layers.add(words[-1])
            continue
        if word != "-" and section != "PROPERTYDEFINITIONS":
            sys.exit(f"check_floorplan: cannot read {word} in {section} of {path}")
        words, position = statement(position)
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            entry = [master, None, None, None]
            for index, value in enumerate(words):
                if value in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry[1:] = [float(words[index + 2]) / layout.units,
                                 float(words[index + 3]) / layout.units, words[index + 5]]
            layout.components[name] = entry
        elif section == "PINS":
            entry = [None, [], None, None, None]
            for index, value in enumerate(words):
                if value == "NET":
                    entry[0] = words[index + 1]
                elif value == "DIRECTION":
                    entry[4] = words[index + 1]
                elif value == "LAYER":
                    entry[1].append(words[index + 1])
                elif value in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry[2] = float(words[index + 2]) / layout.units
                    entry[3] = float(words[index + 3]) / layout.units
            layout.pins[words[1]] = entry
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layout.nets[words[1]] = connections
            for index, value in enumerate(words):
                if value in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layout.net_layers.add(words[index + 1])
        elif section == "REGIONS":
            numbers = [float(value) / layout.units for value in words if re.fullmatch(r"-?\d+", value)]
            layout.regions[words[1]] = [numbers[index:index + 4] for index in range(0, len(numbers) - 3, 4)]
        elif section == "GROUPS":
            end = words.index("+") if "+" in words else len(words)
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            layout.groups[words[1]] = [region, words[2:end]]
        elif section == "SPECIALNETS":
            for index, value in enumerate(words):
                if value in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layout.other_layers.add(words[index + 1])
    return layout


class Checker:
    def __init__(self, layout, lef, settings, scripts, outline=None, style="landscape"):
        self.layout = layout
        self.style = style
        self.lef = lef
        self.settings = settings
        self.scripts = scripts
        self.outline = outline
        self.failures = []

    def fail(self, check, message):
        self.failures.append(f"{check}: {message}")

    def box(self, name):
        master, x, y, orient = self.layout.components[name]
        width, height = self.lef.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macro(self, wrapper):
        found = [name for name, entry in self.layout.components.items()
                 if entry[0] in self.lef.block and wrapper in re.split(r"[./]", name)
                 and re.split(r"[./]", name)[-1] == "u_macro"]
        if len(found) != 1:
            self.fail("macros", f"{len(found)} macros inside {wrapper}")
            return None
        return found[0]

    def halo(self):
        return float(self.settings.get("MACRO_HALO", "0").split()[0])

    def core(self):
        rows = self.layout.rows
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))

    # UTILIZATION AND OUTLINE
    def check_utilization(self):
        left, bottom, right, top = self.core()
        width, height = right - left, top - bottom
        area = 0.0
        for master, *_ in self.layout.components.values():
            if master.startswith(FILLERS):
                continue
            area += self.lef.size[master][0] * self.lef.size[master][1]
        utilization = area / (width * height)
        low = UTILIZATION - UTILIZATION_TOLERANCE
        high = UTILIZATION + UTILIZATION_TOLERANCE + PLACEMENT_GROWTH
        if not low <= utilization <= high:
            self.fail("utilization", f"{100 * utilization:.2f}% of the core, outside {100 * low:.1f} to {100 * high:.1f}%")
        aspect, written = ASPECTS[self.style]
        if abs(width / height - aspect) > 0.01:
            self.fail("utilization", f"core is {width:.1f} x {height:.1f} um, not {written}")
        if self.style == "landscape" and width < height:
            self.fail("utilization", "long side of the core is not east-west")
        if self.style == "portrait" and width > height:
            self.fail("utilization", "long side of the core is not north-south")
        if self.outline:
            die = self.layout.die
            size = (die[2] - die[0], die[3] - die[1])
            if any(abs(value - target) > TOLERANCE for value, target in zip(size, self.outline)):
                self.fail("utilization", f"die is {size[0]:.2f} x {size[1]:.2f} um, the design's outline "
                          f"{self.outline[0]:.2f} x {self.outline[1]:.2f}")
        return utilization

    # MACROS
    def check_macros(self):
        left, bottom, right, top = self.core()
        names = {wrapper: self.macro(wrapper) for wrapper in
                 BANKS + ("u_head0", "u_head1", "u_hist0", "u_hist1", "u_desc")}
        if None in names.values():
            return
        box = {wrapper: self.box(name) for wrapper, name in names.items()}
        orientation = {wrapper: self.layout.components[name][3] for wrapper, name in names.items()}
        expected = dict(zip(BANKS, BANK_ORIENTATIONS[self.style]))
        expected.update({"u_head0": "N", "u_hist0": "N", "u_head1": "FS", "u_hist1": "FS", "u_desc": "N"})
        for wrapper, orient in expected.items():
            if orientation[wrapper] != orient:
                self.fail("macros", f"{wrapper} is {orientation[wrapper]}, must be {orient}")

        def meet(check, value, target):
            if abs(value - target) > TOLERANCE:
                self.fail("macros", f"{check}: {value:.3f} um, must be {target:.3f}")

        if self.style == "portrait":
            for bank in BANKS:
                meet(f"{bank} east edge at the core's", box[bank][2], right)
            meet("u_bank0 south edge at the core's", box["u_bank0"][1], bottom)
            meet("south replay channel", box["u_bank1"][1] - box["u_bank0"][3], REPLAY_CHANNEL)
            meet("u_bank1 to u_bank2, back to back", box["u_bank2"][1] - box["u_bank1"][3], 2 * self.halo())
            meet("north replay channel", box["u_bank3"][1] - box["u_bank2"][3], REPLAY_CHANNEL)
        else:
            meet("u_bank1 east edge at the core's", box["u_bank1"][2], right)
            meet("u_bank3 east edge at the core's", box["u_bank3"][2], right)
            meet("u_bank0 south edge at the core's", box["u_bank0"][1], bottom)
            meet("u_bank1 south edge at the core's", box["u_bank1"][1], bottom)
            meet("replay channel", box["u_bank2"][1] - box["u_bank0"][3], REPLAY_CHANNEL)
            meet("replay channel", box["u_bank3"][1] - box["u_bank1"][3], REPLAY_CHANNEL)
        meet("u_head0 west edge at the core's", box["u_head0"][0], left)
        meet("u_head1 west edge at the core's", box["u_head1"][0], left)
        meet("u_head0 north edge at the core's", box["u_head0"][3], top)
        meet("u_hist0 north edge at the core's", box["u_hist0"][3], top)
        meet("compressor channel", box["u_head0"][1] - box["u_head1"][3], COMPRESSOR_CHANNEL)
        meet("compressor channel", box["u_hist0"][1] - box["u_hist1"][3], COMPRESSOR_CHANNEL)
        meet("u_desc east edge at the core's", box["u_desc"][2], right)
        meet("u_desc north edge at the core's", box["u_desc"][3], top)
        pairs = [("u_head0", "u_hist0"), ("u_head1", "u_hist1")]
        if self.style == "landscape":
            pairs = [("u_bank0", "u_bank1"), ("u_bank2", "u_bank3")] + pairs
        for west, east in pairs:
            if box[west][2] > box[east][0]:
                self.fail("macros", f"{west} is not west of {east}")
        self.boxes = box

    # KEEP-OUTS
    def check_keepouts(self):
        halo = self.halo()
        left, bottom, right, top = self.core()
        macros = [self.box(name) for name, entry in self.layout.components.items() if entry[0] in self.lef.block]
        channels = {}
        box = getattr(self, "boxes", None)
        if box and self.style == "portrait":
            channels["south replay"] = (box["u_bank0"][0], box["u_bank0"][3], box["u_bank1"][2], box["u_bank1"][1])
            channels["north replay"] = (box["u_bank2"][0], box["u_bank2"][3], box["u_bank3"][2], box["u_bank3"][1])
        elif box:
            channels["replay"] = (box["u_bank0"][0], box["u_bank0"][3], box["u_bank1"][2], box["u_bank2"][1])
        if box:
            channels["compressor"] = (box["u_head1"][0], box["u_head1"][3], box["u_hist1"][2], box["u_head0"][1])
        channel_area = defaultdict(float)
        for name, (master, x, y, orient) in self.layout.components.items():
            if master in self.lef.block or x is None or master.startswith(FILLERS):
                continue
            cell = self.box(name)
            if cell[0] < left - TOLERANCE or cell[1] < bottom - TOLERANCE or \
               cell[2] > right + TOLERANCE or cell[3] > top + TOLERANCE:
                self.fail("keep-outs", f"{name} lies outside the core")
            for macro in macros:
                if cell[0] < macro[2] + halo - TOLERANCE and cell[2] > macro[0] - halo + TOLERANCE and \
                   cell[1] < macro[3] + halo - TOLERANCE and cell[3] > macro[1] - halo + TOLERANCE:
                    self.fail("keep-outs", f"{name} lies within {halo} um of a macro")
            for channel, area in channels.items():
                overlap_x = min(cell[2], area[2]) - max(cell[0], area[0])
                overlap_y = min(cell[3], area[3]) - max(cell[1], area[1])
                if overlap_x > 0 and overlap_y > 0:
                    channel_area[channel] += overlap_x * overlap_y
        self.channel_density = {}
        for channel, area in channels.items():
            density = channel_area[channel] / ((area[2] - area[0]) * (area[3] - area[1]))
            self.channel_density[channel] = density
            if density > CHANNEL_DENSITY:
                self.fail("keep-outs", f"cells fill {100 * density:.1f}% of the {channel} channel, "
                                       f"more than {100 * CHANNEL_DENSITY:.0f}%")

    # PINS
    def side(self, x, y):
        die = self.layout.die
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def check_pins(self):
        die = self.layout.die
        box = getattr(self, "boxes", None)
        portrait = self.style == "portrait"
        north = {}
        for name, (net, layers, x, y, direction) in self.layout.pins.items():
            if name in ("VDD", "VSS"):
                continue
            if x is None:
                self.fail("pins", f"{name} is not placed")
                continue
            base = name.split("[")[0]
            if base.startswith("in_"):
                want = "west"
            elif base.startswith(("eg_", "ack_")):
                want = "east"
            elif base.startswith(NORTH_PREFIXES):
                want = "north"
            else:
                self.fail("pins", f"{name} has no edge in the targets")
                continue
            if want == "north":
                north[name] = x
            side = self.side(x, y)
            if side != want:
                self.fail("pins", f"{name} is on the {side} edge, must be {want}")
            for layer in layers:
                if layer not in SIGNAL_LAYERS:
                    self.fail("pins", f"{name} is on {layer}")
            if box is None:
                continue
            if base.startswith("in_") and not box["u_head1"][3] <= y <= box["u_head0"][1]:
                self.fail("pins", f"{name} is outside the compressor channel's mouth")
            if portrait:
                if base.startswith("eg_") and not box["u_bank0"][3] <= y <= box["u_bank1"][1]:
                    self.fail("pins", f"{name} is outside the south replay channel's mouth")
                if base.startswith("ack_") and not box["u_bank3"][3] <= y <= box["u_desc"][1]:
                    self.fail("pins", f"{name} is not between the replay column and the descriptor macro")
                if want == "north" and not box["u_hist0"][2] <= x <= box["u_desc"][0]:
                    self.fail("pins", f"{name} is not between the compressor block and the descriptor macro")
                continue
            if base.startswith("eg_") and not box["u_bank1"][3] <= y <= box["u_bank3"][1]:
                self.fail("pins", f"{name} is outside the replay channel's mouth")
            if base.startswith("ack_") and not box["u_bank3"][3] <= y <= box["u_desc"][1]:
                self.fail("pins", f"{name} is not under the descriptor macro")
        clock = self.layout.pins.get("core_clk")
        if portrait:
            westmost = min(north, key=north.get) if north else None
            if westmost != "core_clk":
                self.fail("pins", f"core_clk is not the westmost north pin, {westmost} is")
        elif clock and clock[2] is not None and abs(clock[2] - (die[0] + die[2]) / 2) > 10.0:
            self.fail("pins", f"core_clk is {clock[2] - (die[0] + die[2]) / 2:.1f} um off the middle of the north edge")

    # PLACEMENT REGIONS
    def check_regions(self):
        if self.style != "portrait":
            return
        box = getattr(self, "boxes", None)
        right = self.core()[2]
        for region, prefix in REGIONS.items():
            if region not in self.layout.regions:
                self.fail("regions", f"no region {region}")
                continue
            boxes = self.layout.regions[region]
            area = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                    max(b[2] for b in boxes), max(b[3] for b in boxes))
            members = [name for group_region, names in self.layout.groups.values()
                       if group_region == region for name in names]
            if not members:
                self.fail("regions", f"no cells in region {region}")
            for name in members:
                if name not in self.layout.components or self.layout.components[name][1] is None:
                    self.fail("regions", f"{region} holds {name}, which is not a placed cell")
                    continue
                cell = self.box(name)
                if cell[0] < area[0] - TOLERANCE or cell[1] < area[1] - TOLERANCE or \
                   cell[2] > area[2] + TOLERANCE or cell[3] > area[3] + TOLERANCE:
                    self.fail("regions", f"{name} lies outside region {region}")
            held = set(members)
            missing = [name for name in self.layout.components if name.startswith(prefix) and name not in held
                       and not name.startswith(REGION_KEEP_OUT.get(region, ()))]
            if missing:
                self.fail("regions", f"{len(missing)} cells of {prefix}* not in region {region}, such as {missing[0]}")
            if box is None:
                continue
            if region == "replay_manager":
                if area[2] > box["u_bank2"][0] or area[1] < box["u_bank2"][1] - TOLERANCE or \
                   area[3] > box["u_bank3"][3] + TOLERANCE:
                    self.fail("regions", "replay_manager is not west of the north bank pair")
            elif area[0] < box["u_hist0"][2] or area[1] < box["u_bank3"][3] or \
                    area[2] > right + TOLERANCE or area[3] > box["u_desc"][1]:
                self.fail("regions", "ring is not in the corner north of the replay column")

    # SCAN CHAINS
    def build_connectivity(self):
        self.net_of = {}
        for net, connections in self.layout.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    # Loads of a net, looking through buffers and inverters, each with its count of inversions.
    def loads(self, net, inversions=0, seen=None):
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                found.append((owner, pin, inversions))
                continue
            master = self.layout.components[owner][0]
            if pin in self.lef.outputs[master]:
                continue
            if master.startswith(PASS_THROUGH):
                output = next(iter(self.lef.outputs[master]))
                found += self.loads(self.net_of.get((owner, output)),
                                    inversions + master.startswith(INVERTING), seen)
            else:
                found.append((owner, pin, inversions))
        return found

    def driver(self, net):
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                if self.layout.pins[pin][4] == "INPUT":
                    return (owner, pin)
            elif pin in self.lef.outputs[self.layout.components[owner][0]]:
                return (owner, pin)
        return None

    def clock_of(self, flop):
        net = self.net_of.get((flop, "CLK"))
        for _ in range(32):
            source = self.driver(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = self.layout.components[owner][0]
            inputs = [name for name in ("CLK", "A") if name in self.lef.inputs[master]]
            if not inputs:
                return None
            net = self.net_of.get((owner, inputs[0]))
        return None

    # A synchronizer's first stage takes its D from a tie cell (reset synchronizer) or
    # from a flop on the other clock, through buffers at most.
    def first_stage(self, flop, clocks):
        net = self.net_of.get((flop, "D"))
        for _ in range(32):
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                return False
            owner = source[0]
            master = self.layout.components[owner][0]
            if master.startswith(PASS_THROUGH):
                net = self.net_of.get((owner, "A"))
                continue
            if master.startswith("sg13g2_tie"):
                return True
            return owner in clocks and clocks[owner] != clocks[flop]
        return False

    def check_chains(self):
        self.build_connectivity()
        flops = [name for name, entry in self.layout.components.items() if entry[0].startswith(SCAN_FLOP)]
        for name, entry in self.layout.components.items():
            if entry[0].startswith(PLAIN_FLOP):
                self.fail("chains", f"{name} is a {entry[0]}, not a scan flop")
        clocks = {flop: self.clock_of(flop) for flop in flops}
        on_chain = {}
        lengths = []
        self.inverting_links = 0
        for index in range(CORE_CHAINS + 1):
            port = f"scan_in[{index}]"
            if port not in self.layout.pins:
                self.fail("chains", f"no port {port}")
                lengths.append(0)
                continue
            net = self.layout.pins[port][0]
            chain = []
            end = None
            while True:
                targets = [load for load in self.loads(net) if load[1] == "SCD" or load[0] == "PIN"]
                ports = [load for load in targets if load[0] == "PIN" and load[1].startswith("scan_out")]
                cells = [load for load in targets if load[1] == "SCD"]
                if ports:
                    end = ports[0][1]
                    break
                if len(cells) != 1:
                    self.fail("chains", f"chain {index} breaks after {len(chain)} flops ({len(cells)} next flops)")
                    break
                flop = cells[0][0]
                if flop in on_chain:
                    self.fail("chains", f"{flop} is on chains {on_chain[flop]} and {index}")
                    break
                on_chain[flop] = index
                chain.append(flop)
                self.inverting_links += cells[0][2] % 2
                net = self.net_of.get((flop, "Q"))
            lengths.append(len(chain))
            if end is None:
                continue
            if end != f"scan_out[{index}]":
                self.fail("chains", f"chain {index} ends at {end}")
            want = "ring_clk" if index == CORE_CHAINS else "core_clk"
            wrong = [flop for flop in chain if clocks.get(flop) != want]
            if wrong:
                self.fail("chains", f"chain {index} holds {len(wrong)} flops not on {want}, such as {wrong[0]}")
            if chain and self.first_stage(chain[-1], clocks):
                self.fail("chains", f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        missing = [flop for flop in flops if flop not in on_chain]
        if missing:
            self.fail("chains", f"{len(missing)} scan flops on no chain, such as {missing[0]}")
        core = lengths[:CORE_CHAINS]
        if max(core) - min(core) > 1:
            self.fail("chains", f"core chains are not balanced: {core}")
        return lengths

    # LAYERS
    def check_layers(self):
        if self.settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
            self.fail("layers", f"MAX_ROUTING_LAYER is {self.settings.get('MAX_ROUTING_LAYER')}")
        if self.settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
            self.fail("layers", f"MIN_ROUTING_LAYER is {self.settings.get('MIN_ROUTING_LAYER')}")
        for layer in self.layout.net_layers:
            if layer not in SIGNAL_LAYERS:
                self.fail("layers", f"signal wires on {layer}")
        for layer in self.layout.other_layers:
            if layer not in SUPPLY_LAYERS:
                self.fail("layers", f"tracks or supply wires on {layer}")
        for path, text in self.scripts.items():
            if "TopMetal2" in text:
                self.fail("layers", f"{path} names TopMetal2")

    def run(self):
        self.failures = []
        utilization = self.check_utilization()
        self.check_macros()
        self.check_keepouts()
        self.check_pins()
        self.check_regions()
        lengths = self.check_chains()
        self.check_layers()
        return utilization, lengths


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# FAULTS FOR THE SELF-TEST
def fault_orientation(layout, checker):
    name = checker.macro("u_bank0")
    layout.components[name][3] = "N"


def fault_position(layout, checker):
    name = checker.macro("u_bank1")
    layout.components[name][1] -= 5.0


def fault_pin_side(layout, checker):
    layout.pins["eg_valid"][2] = layout.die[0]


def fault_halo(layout, checker):
    macro = checker.box(checker.macro("u_desc"))
    cell = next(name for name, entry in layout.components.items() if entry[0].startswith(SCAN_FLOP))
    layout.components[cell][1:3] = [macro[0] - 2.0, macro[1] - 4.0]


def fault_crowded_channel(layout, checker):
    low = checker.box(checker.macro("u_bank0"))
    high = checker.box(checker.macro("u_bank1" if checker.style == "portrait" else "u_bank2"))
    cells = [name for name, entry in layout.components.items()
             if entry[0] not in checker.lef.block and entry[1] is not None]
    step_x, step_y = 20.0, 4.0
    x, y = low[0], low[3] + 12.0
    for name in cells:
        layout.components[name][1:3] = [x, y]
        x += step_x
        if x > low[2] - step_x:
            x, y = low[0], y + step_y
            if y > high[1] - 16.0:
                y = low[3] + 12.0


def fault_broken_chain(layout, checker):
    net = layout.pins["scan_in[3]"][0]
    layout.nets[net] = [connection for connection in layout.nets[net] if connection[1] != "SCD"]


def fault_swapped_ends(layout, checker):
    first, second = layout.pins["scan_out[0]"][0], layout.pins["scan_out[1]"][0]
    for net, port in ((first, "scan_out[1]"), (second, "scan_out[0]")):
        layout.nets[net] = [c for c in layout.nets[net] if c[0] != "PIN"] + [("PIN", port)]
    layout.pins["scan_out[0]"][0], layout.pins["scan_out[1]"][0] = second, first


def fault_synchronizer_end(layout, checker):
    checker.build_connectivity()
    owner, pin = checker.driver(layout.pins["scan_out[0]"][0])
    while layout.components[owner][0].startswith(PASS_THROUGH):
        owner, pin = checker.driver(checker.net_of[(owner, "A")])
    tie_net = next(net for net, connections in layout.nets.items()
                   if any(c[0] != "PIN" and layout.components[c[0]][0].startswith("sg13g2_tie") for c in connections))
    old_net = checker.net_of[(owner, "D")]
    layout.nets[old_net] = [c for c in layout.nets[old_net] if c != (owner, "D")]
    layout.nets[tie_net].append((owner, "D"))


def fault_plain_flop(layout, checker):
    cell = next(name for name, entry in layout.components.items() if entry[0].startswith(SCAN_FLOP))
    layout.components[cell][0] = "sg13g2_dfrbpq_1"


def fault_utilization(layout, checker):
    layout.rows.append((layout.die[2], layout.die[3], layout.die[2] + 400.0, layout.die[3] + 300.0))


def fault_outline(layout, checker):
    die = layout.die
    if checker.outline is None:
        checker.outline = (die[2] - die[0], die[3] - die[1])
    layout.die = [die[0], die[1], die[2] + 100.0, die[3]]


def fault_top_layer(layout, checker):
    checker.settings["MAX_ROUTING_LAYER"] = "TopMetal2"


def fault_banks_swapped(layout, checker):
    first, second = checker.macro("u_bank1"), checker.macro("u_bank2")
    layout.components[first][1:], layout.components[second][1:] = \
        layout.components[second][1:], layout.components[first][1:]


def fault_egress_mouth(layout, checker):
    low = checker.box(checker.macro("u_bank2"))
    high = checker.box(checker.macro("u_bank3"))
    layout.pins["eg_valid"][3] = (low[3] + high[1]) / 2


def fault_clock_pin(layout, checker):
    north = [entry[2] for name, entry in layout.pins.items()
             if name.startswith(NORTH_PREFIXES) and entry[2] is not None]
    layout.pins["core_clk"][2] = max(north) + 2.0


def fault_region(layout, checker):
    area = layout.regions["replay_manager"][0]
    cell = next(name for name in layout.groups["replay_manager"][1] if layout.components[name][1] is not None)
    layout.components[cell][1] = area[0] - 50.0


# Each fault must fail the named check with a message that holds the given text.
FAULTS = [
    ("macro orientation", fault_orientation, "macros", "u_bank0 is"),
    ("macro off the core edge", fault_position, "macros", "u_bank1 east edge"),
    ("egress pin on the west edge", fault_pin_side, "pins", "eg_valid is on the west edge"),
    ("cell inside a halo", fault_halo, "keep-outs", "of a macro"),
    ("replay channel crowded", fault_crowded_channel, "keep-outs", "replay channel"),
    ("chain cut after its input", fault_broken_chain, "chains", "chain 3 breaks"),
    ("chain ends swapped", fault_swapped_ends, "chains", "chain 0 ends at scan_out[1]"),
    ("chain ends on a synchronizer", fault_synchronizer_end, "chains", "synchronizer"),
    ("flop without scan", fault_plain_flop, "chains", "not a scan flop"),
    ("core larger than the outline", fault_utilization, "utilization", "of the core"),
    ("die wider than the design's outline", fault_outline, "utilization", "die is"),
    ("signals up to TopMetal2", fault_top_layer, "layers", "TopMetal2"),
]
PORTRAIT_FAULTS = [
    ("banks 1 and 2 swapped", fault_banks_swapped, "macros", "u_bank1"),
    ("egress pin at the north replay channel", fault_egress_mouth, "pins", "eg_valid is outside the south"),
    ("core_clk at the east end of the north pins", fault_clock_pin, "pins", "core_clk is not the westmost"),
    ("replay manager cell out of its region", fault_region, "regions", "outside region replay_manager"),
]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--scripts", nargs="*", default=[], help="layout scripts that must not name TopMetal2")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the design's frozen outline, um")
    parser.add_argument("--floorplan", choices=sorted(ASPECTS), default="landscape",
                        help="the design's floorplan: landscape (base and grades) or portrait (P125)")
    parser.add_argument("--selftest", action="store_true", help="also plant each fault and see it caught")
    args = parser.parse_args()

    lef = Lef(args.lef)
    layout = read_def(args.def_file, lef)
    scripts = {}
    for path in args.scripts:
        with open(path) as script:
            scripts[path] = "\n".join(line.split("#")[0] for line in script)
    checker = Checker(layout, lef, read_settings(args.config), scripts, args.outline, args.floorplan)
    utilization, lengths = checker.run()

    densities = ", ".join(f"{channel} channel {100 * density:.1f}%"
                          for channel, density in getattr(checker, "channel_density", {}).items())
    print(f"check_floorplan: utilization {100 * utilization:.2f}%, {densities}, chains {lengths}, "
          f"{checker.inverting_links} inverting links")
    for failure in checker.failures:
        print(f"FAIL {failure}")
    status = 1 if checker.failures else 0

    if args.selftest:
        if checker.failures:
            print("selftest: not run, the layout itself fails")
            return 1
        faults = FAULTS + (PORTRAIT_FAULTS if args.floorplan == "portrait" else [])
        for title, plant, check, text in faults:
            faulty = copy.deepcopy(layout)
            planted = Checker(faulty, lef, dict(checker.settings), scripts, checker.outline, args.floorplan)
            plant(faulty, planted)
            planted.run()
            caught = [failure for failure in planted.failures
                      if failure.startswith(check + ":") and text in failure]
            print(f"selftest: {title}: {'caught' if caught else 'MISSED'}"
                  + (f" ({caught[0]})" if caught else ""))
            if not caught:
                status = 1
    print("check_floorplan: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
