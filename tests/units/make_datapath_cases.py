#!/usr/bin/env python3
"""Write beats, x tiles and expected results for the slice datapath testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from engine import tree_sum  # noqa: E402
from fp32 import add, multiply  # noqa: E402

SLOTS = 4
COLUMNS = 2048
SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
            0x7FC00000, 0x7F800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000]


def random_word(rng, special_percent, exponent_low, exponent_high):
    if rng.randrange(100) < special_percent:
        return rng.choice(SPECIALS)
    exponent = rng.randint(exponent_low, exponent_high)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_length(rng):
    pick = rng.randrange(100)
    if pick < 6:
        return 0
    if pick < 18:
        return 1
    if pick < 45:
        return rng.randint(2, 4)
    if pick < 85:
        return rng.randint(5, 16)
    return rng.randint(17, 70)


class Slice:
    """Packs rows into beats by the slot rules and computes each row's result."""

    def __init__(self, rng, lanes, arguments):
        self.rng = rng
        self.lanes = lanes
        self.arguments = arguments
        self.slots = [None] * SLOTS
        self.beat = 0
        self.block = 0
        self.block_rows = rng.randint(1, 40)
        self.row_in_block = 0
        self.expected = []

    def next_row(self):
        row = {"index": self.row_in_block, "bank": self.block % 2, "length": random_length(self.rng)}
        self.row_in_block += 1
        if self.row_in_block == self.block_rows:
            self.block += 1
            self.block_rows = self.rng.randint(1, 40)
            self.row_in_block = 0
        return row

    def run_beat(self, tile, start_rows, pad_percent):
        rng = self.rng
        slot = self.beat % SLOTS
        head_open = self.slots[slot] is not None
        lanes = []
        for lane in range(self.lanes):
            descriptor = {"nz": 0, "empty": 0, "start": 0, "end": 0, "value": 0,
                          "column": rng.randrange(COLUMNS), "row": 0, "bank": 0}
            lanes.append(descriptor)
            open_row = self.slots[slot]
            if rng.randrange(100) < pad_percent or (open_row is None and not start_rows):
                continue

            # Take the next row for a free slot
            if open_row is None:
                row = self.next_row()
                descriptor["start"] = 1
                if row["length"] == 0:
                    descriptor.update(empty=1, end=1, row=row["index"], bank=row["bank"])
                    self.expected.append((self.beat, lane, row["index"], row["bank"], 0))
                    continue
                open_row = dict(row, remaining=row["length"], first_beat=self.beat, partial=0, terms={})
                self.slots[slot] = open_row

            # Multiply the lane into its row
            value = random_word(rng, self.arguments.special_percent, 100, 150)
            if open_row["terms"] and rng.randrange(100) < 10:
                # Cancel the previous product of the row exactly
                previous = max(open_row["terms"])
                value = lanes[previous]["value"] ^ 0x80000000
                descriptor["column"] = lanes[previous]["column"]
            descriptor.update(nz=1, value=value)
            open_row["terms"][lane] = multiply(value, tile[descriptor["column"]])
            open_row["remaining"] -= 1
            if open_row["remaining"] == 0:
                head = tree_sum(open_row["terms"], self.lanes)
                total = head if open_row["first_beat"] == self.beat else add(open_row["partial"], head)
                descriptor.update(end=1, row=open_row["index"], bank=open_row["bank"])
                self.expected.append((self.beat, lane, open_row["index"], open_row["bank"], total))
                self.slots[slot] = None

        # Fold the open row's lanes into the slot's partial sum
        open_row = self.slots[slot]
        if open_row is not None and open_row["terms"]:
            head = tree_sum(open_row["terms"], self.lanes)
            open_row["partial"] = head if open_row["first_beat"] == self.beat else add(open_row["partial"], head)
            open_row["terms"] = {}

        self.beat += 1
        return slot, int(head_open), int(self.slots[slot] is not None), lanes


def write_tile(handle, tile):
    for address in range(COLUMNS // 8):
        words = " ".join(f"{tile[8 * address + i]:08x}" for i in range(8))
        handle.write(f"X {address:02x} {words}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("commands")
    parser.add_argument("expected")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--beats", type=int, default=3000)
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--special-percent", type=int, default=2)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    slice_model = Slice(rng, arguments.lanes, arguments)
    beats = 0
    with open(arguments.commands, "w") as handle:
        for _ in range(arguments.passes):
            tile = [random_word(rng, arguments.special_percent, 110, 140) for _ in range(COLUMNS)]
            write_tile(handle, tile)
            pad_percent = rng.choice([0, 5, 20])
            count = 0
            while count < arguments.beats or any(slice_model.slots):
                start_rows = count < arguments.beats
                slot, head_open, tail_open, lanes = slice_model.run_beat(tile, start_rows, pad_percent)
                gap = 0 if rng.randrange(100) < 70 else rng.choice([1, 1, 2, 3, 20])
                flags = [sum(lane[name] << i for i, lane in enumerate(lanes))
                         for name in ("nz", "empty", "start", "end", "bank")]
                fields = [f"{gap}", f"{slot}", f"{head_open}", f"{tail_open}"] + [f"{flag:x}" for flag in flags]
                fields += [f"{lane['value']:08x}" for lane in lanes]
                fields += [f"{lane['column']:03x}" for lane in lanes]
                fields += [f"{lane['row']:02x}" for lane in lanes]
                handle.write("B " + " ".join(fields) + "\n")
                count += 1
                beats += 1
            handle.write("D\n")
    with open(arguments.expected, "w") as handle:
        for beat, lane, row, bank, data in slice_model.expected:
            handle.write(f"{beat} {lane} {row:02x} {bank} {data:08x}\n")
    print(f"wrote {beats} beats and {len(slice_model.expected)} results")


if __name__ == "__main__":
    main()
