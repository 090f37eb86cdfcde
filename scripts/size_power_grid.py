#!/usr/bin/env python3
"""Partition power grid sizing"""

import argparse
import math

# Sheet resistance (ohm a square) and cut resistance (ohm) as sign-off reads the kit
SHEET = {"M1": 1.268, "M2": 0.832, "M5": 0.463, "M6": 0.38}
CUT = {"V4": 11.8, "V5": 11.8}

SUPPLY = 0.7
RAIL_WIDTH = 0.018
M6_PITCH = 5.4

# SRAM power: the requirements' estimate and sign-off's figure (runs of 6bfa909), of which the larger is used
SRAMS = {
    "fakeram7_64x28": {"width": 14.63, "height": 6.0, "bars": 8, "estimate_mw": 0.5, "signoff_mw": 3.45},
    "fakeram_256x64": {"width": 16.72, "height": 42.0, "bars": 56, "estimate_mw": 1.4, "signoff_mw": 4.36},
    "fakeram_256x128": {"width": 16.72, "height": 84.0, "bars": 110, "estimate_mw": 2.4, "signoff_mw": 5.36},
}

def rail_ohm_per_um():
    """M1 and M2 rails of one row in parallel"""
    return 1.0 / (RAIL_WIDTH / SHEET["M1"] + RAIL_WIDTH / SHEET["M2"])


def cell_path(args):
    print("cells: largest cell current %.0f uA" % (args.cell_uw / SUPPLY))
    current = args.cell_uw * 1e-6 / SUPPLY
    rail = rail_ohm_per_um()
    print("cells: rails %.1f ohm/um, fixed at %.3f um by the rows" % (rail, RAIL_WIDTH))
    for pitch in (5.4, 2.7, 1.8):
        # A cell half-way between two straps of its net is fed from both sides
        drop = current * rail * pitch / 4
        verdict = "within" if drop <= args.rail_share * args.budget_mv * 1e-3 else "over"
        print("cells: M5 pitch %.1f um, rail drop %.2f mV, %s its share" % (pitch, drop * 1e3, verdict))


def sram_path(args):
    budget = args.budget_mv * 1e-3 * (1 - args.rail_share)
    for name, sram in SRAMS.items():
        power = max(sram["estimate_mw"], sram["signoff_mw"])
        current = power * 1e-3 / SUPPLY

        # Each segment between two M6 straps takes its part of the current
        segments = max(1, round(sram["height"] / M6_PITCH))
        segment = current / segments
        # The straps over an SRAM take its current evenly along each segment between two M6 straps, fed at
        # both ends, so a segment drops I R / 8. Half the SRAM's target goes to them.
        needed = segment * SHEET["M5"] * M6_PITCH / (8 * budget / 2)
        # Add straps until the vias at their ends and over the bars fit the rest of the target too
        straps = math.ceil(needed / args.strap_width)
        while True:
            m5 = segment * SHEET["M5"] * M6_PITCH / (8 * straps * args.strap_width)
            v5 = segment / (2 * straps) * CUT["V5"] / 4
            v4 = segment / (straps * sram["bars"] / segments) * CUT["V4"] / 2
            if m5 + v5 + v4 <= budget:
                break
            straps += 1
        pitch = sram["width"] / straps
        print("%s: %.2f mW (%.2f estimated), %.2f mA; M5 over it at least %.2f um wide"
              % (name, power, sram["estimate_mw"], current * 1e3, needed))
        print("%s: segments between M6 straps %d, %.2f mA each" % (name, segments, segment * 1e3))
        print("%s: %d straps of %.3f um, a pitch of %.2f um at most; drop M5 %.2f mV, V5 %.2f mV, V4 %.2f mV,"
              " total %.2f mV against %.2f mV" % (name, straps, args.strap_width, pitch, m5 * 1e3, v5 * 1e3,
                                                  v4 * 1e3, (m5 + v5 + v4) * 1e3, budget * 1e3))

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget-mv", type=float, default=5.0, help="design target inside the 7.0 mV share")
    parser.add_argument("--rail-share", type=float, default=0.4, help="part of the target left to the rails")
    parser.add_argument("--cell-uw", type=float, default=42.3, help="power of the largest cell")
    parser.add_argument("--strap-width", type=float, default=0.216)
    args = parser.parse_args()
    print("partition grid: target %.1f mV of the %.1f mV share" % (args.budget_mv, SUPPLY * 10))
    cell_path(args)
    sram_path(args)


if __name__ == "__main__":
    main()
