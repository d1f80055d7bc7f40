# Engine reference model

from dataclasses import dataclass, field

from fp32 import POSITIVE_ZERO, add, multiply

SLICES = 4
SLOTS = 4
LANES = 4
ROWS_PER_SLICE = 256
TILE_BEATS = 256
TILE_WORDS = 8

COLUMN_ERROR = 1
ORDER_ERROR = 2
TILE_ERROR = 4

LANE_BITS = 48
PAD_BIT = 1 << 47
UNUSED_FIELD = 0x8000
EMPTY_BLOCK = 0x8001
LAST_ROW_FLAG = 0x1000
MAX_ROW_LENGTH = 2048


class StreamUndefined(Exception):
    """The stream breaks a rule whose outcome the specification leaves open."""


class _OrderStop(Exception):
    pass


@dataclass
class RowEntry:
    length: int
    last: bool


@dataclass
class EmptyBlockEntry:
    pass


@dataclass
class PassEndEntry:
    pass


@dataclass
class OpenRow:
    block: int
    index: int
    remaining: int
    first_beat: int
    partial: int = 0
    terms: dict = field(default_factory=dict)


@dataclass
class EngineResult:
    y_beats: list
    error: int
    y_defined: bool
    passes: int
    lanes_taken: int
    nonzeros: int
    pass_rows: list
    pass_blocks: list
    row_spans: dict


def tree_sum(terms, lanes=LANES):
    # Add the products of one row over lane positions, absent operands passed on
    width = 1
    while width < lanes:
        width *= 2
    nodes = [terms.get(position) for position in range(width)]
    while len(nodes) > 1:
        level = []
        for left, right in zip(nodes[0::2], nodes[1::2]):
            if left is None:
                level.append(right)
            elif right is None:
                level.append(left)
            else:
                level.append(add(left, right))
        nodes = level
    return nodes[0]


def split_tiles(x_beats):
    # Cut the x stream into tiles at x_tlast or at the 256th beat
    tiles = []
    error = 0
    current = []
    for data, last in x_beats:
        current.append(data)
        if last or len(current) == TILE_BEATS:
            if not last:
                error |= TILE_ERROR
            tiles.append(current)
            current = []
    if current:
        raise StreamUndefined("x stream ends inside a tile")
    return tiles, error


def split_passes(beats, name):
    passes = []
    current = []
    for data, last in beats:
        current.append(data)
        if last:
            passes.append(current)
            current = []
    if current:
        raise StreamUndefined(f"{name} stream ends inside a pass")
    return passes


def parse_row_lengths(pass_beats):
    # Give each slice its entries in stream order, with the end-of-pass entry last
    entries = [[] for _ in range(SLICES)]
    error = 0
    for data in pass_beats:
        for slice_index in range(SLICES):
            for half in range(2):
                code = (data >> (32 * slice_index + 16 * half)) & 0xFFFF
                if code == UNUSED_FIELD:
                    continue
                if code == EMPTY_BLOCK:
                    entries[slice_index].append(EmptyBlockEntry())
                    continue
                length = code & ~LAST_ROW_FLAG
                if length <= MAX_ROW_LENGTH:
                    entries[slice_index].append(RowEntry(length, bool(code & LAST_ROW_FLAG)))
                    continue
                error |= ORDER_ERROR
    for slice_entries in entries:
        slice_entries.append(PassEndEntry())
    return entries, error


class Engine:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.error = 0
        self.beat_base = 0
        self.block_base = 0
        self.x_memory = [None] * (TILE_BEATS * TILE_WORDS)
        self.column_limit = 0
        self.undefined_x = False
        self.block_open_rows = {}
        self.block_last_end = {}
        self.block_slice_open = {}
        self.block_slice_last_end = {}
        self.results = {}
        self.row_spans = {}
        self.lanes_taken = 0
        self.nonzeros = 0

    def flag(self, bit):
        self.error |= bit

    # x loader

    def load_tile(self, tile):
        for address, data in enumerate(tile):
            for word in range(TILE_WORDS):
                self.x_memory[TILE_WORDS * address + word] = (data >> (32 * word)) & 0xFFFFFFFF
        self.column_limit = TILE_WORDS * len(tile)

    def x_word(self, column):
        if column >= self.column_limit:
            self.flag(COLUMN_ERROR)
            self.undefined_x = True
            return self.x_memory[column & 0x7FF] or 0
        return self.x_memory[column]

    # block entry and the two-open-blocks rule

    def enter_block(self, slice_index, block, beat):
        held = block - 2
        if held < 0:
            return
        if self.block_slice_open[held][slice_index] > 0 or (
            self.block_slice_last_end.get((held, slice_index), -1) >= beat
        ):
            # The slice waits for a bank that its own open row holds.
            self.flag(ORDER_ERROR)
            raise _OrderStop
        if self.block_open_rows[held] > 0 or self.block_last_end.get(held, -1) >= beat:
            raise StreamUndefined(
                f"block {block} entered at beat {beat} before block {held} ended in every slice"
            )

    def end_row(self, slice_index, row, word, beat):
        self.results[(row.block, slice_index, row.index)] = word
        self.row_spans[(row.block, slice_index, row.index)] = (row.first_beat, beat)
        self.block_open_rows[row.block] -= 1
        self.block_slice_open[row.block][slice_index] -= 1
        self.block_last_end[row.block] = beat
        self.block_slice_last_end[(row.block, slice_index)] = beat

    # one pass

    def run_pass(self, tile, nz_pass, rl_pass):
        self.load_tile(tile)
        entries, error = parse_row_lengths(rl_pass)
        self.flag(error)
        blocks = self.count_blocks(entries)

        # Expect every row of the pass before it runs
        for local, counts in enumerate(blocks):
            block = self.block_base + local
            self.block_open_rows[block] = sum(counts)
            self.block_slice_open[block] = list(counts)

        slices = [SliceState(entries[s]) for s in range(SLICES)]
        for beat_index, data in enumerate(nz_pass):
            beat = self.beat_base + beat_index
            slot = beat_index % SLOTS
            for slice_index, state in enumerate(slices):
                self.run_slice_beat(slice_index, state, slot, beat, data)
        end_beat = self.beat_base + len(nz_pass)
        for slice_index, state in enumerate(slices):
            self.end_pass(slice_index, state, end_beat)

        self.beat_base = end_beat
        rows, beats = self.collect(blocks)
        self.block_base += len(blocks)
        return rows, beats, blocks

    def count_blocks(self, entries):
        # Rows of each block for each slice, as the row-length distributor counts them
        per_slice = []
        for slice_entries in entries:
            counts = []
            current = 0
            for entry in slice_entries:
                if isinstance(entry, RowEntry):
                    current += 1
                    if entry.last:
                        counts.append(current)
                        current = 0
                elif isinstance(entry, EmptyBlockEntry):
                    if current:
                        raise StreamUndefined("0x8001 entry after rows of the same block")
                    counts.append(0)
                else:
                    if current:
                        raise StreamUndefined("pass ends inside a block")
                    break
            per_slice.append(counts)
        if len({len(counts) for counts in per_slice}) != 1:
            raise StreamUndefined("slices see different numbers of blocks in one pass")
        return [list(counts) for counts in zip(*per_slice)]

    def run_slice_beat(self, slice_index, state, slot, beat, data):
        for lane in range(self.lanes):
            position = self.lanes * slice_index + lane
            word = (data >> (LANE_BITS * position)) & ((1 << LANE_BITS) - 1)
            if word & PAD_BIT:
                continue
            row = state.slots[slot]

            # Take the next row for a free slot
            if row is None:
                self.take_empty_blocks(slice_index, state, beat)
                entry = state.head()
                if isinstance(entry, PassEndEntry):
                    # A non-padding lane that meets the end of the pass is taken as padding.
                    self.flag(ORDER_ERROR)
                    continue
                state.position += 1
                index = state.rows_in_block
                if index == 0:
                    self.enter_block(slice_index, self.block_base + state.block, beat)
                if index >= ROWS_PER_SLICE:
                    self.flag(ORDER_ERROR)
                block = self.block_base + state.block
                state.rows_in_block += 1
                if entry.last:
                    state.block += 1
                    state.rows_in_block = 0
                if entry.length == 0:
                    self.lanes_taken += 1
                    if (word >> 32) & 0x7FFF >= self.column_limit:
                        self.flag(COLUMN_ERROR)
                    self.end_row(slice_index, OpenRow(block, index, 0, beat), POSITIVE_ZERO, beat)
                    continue
                row = OpenRow(block, index, entry.length, beat)
                state.slots[slot] = row

            # Multiply the lane into its row
            column = (word >> 32) & 0x7FFF
            value = word & 0xFFFFFFFF
            self.lanes_taken += 1
            self.nonzeros += 1
            row.terms[lane] = multiply(value, self.x_word(column))
            row.remaining -= 1
            if row.remaining == 0:
                head = tree_sum(row.terms, self.lanes)
                total = head if row.first_beat == beat else add(row.partial, head)
                state.slots[slot] = None
                self.end_row(slice_index, row, total, beat)

        # Fold the open row's lanes into the slot's partial sum
        row = state.slots[slot]
        if row is not None and row.terms:
            head = tree_sum(row.terms, self.lanes)
            row.partial = head if row.first_beat == beat else add(row.partial, head)
            row.terms = {}

    def take_empty_blocks(self, slice_index, state, beat):
        while isinstance(state.head(), EmptyBlockEntry):
            self.enter_block(slice_index, self.block_base + state.block, beat)
            state.position += 1
            state.block += 1

    def end_pass(self, slice_index, state, beat):
        self.take_empty_blocks(slice_index, state, beat)
        broken = any(row is not None for row in state.slots)
        broken = broken or not isinstance(state.head(), PassEndEntry)
        if broken:
            self.flag(ORDER_ERROR)
            raise _OrderStop

    # y collector

    def collect(self, blocks):
        rows = []
        beats = []
        for local, counts in enumerate(blocks):
            block = self.block_base + local
            total = sum(counts)
            expected = [max(0, (total - s + 3) // 4) for s in range(SLICES)]
            if total == 0 or counts != expected:
                raise StreamUndefined(f"block {block} has rows {counts} over the slices")
            for row in range(total):
                rows.append(self.results[(block, row % SLICES, row // SLICES)])
            count = (total + SLICES - 1) // SLICES
            for address in range(count):
                data = 0
                for slice_index in range(SLICES):
                    if address < counts[slice_index]:
                        data |= self.results[(block, slice_index, address)] << (32 * slice_index)
                beats.append((data, address == count - 1))
        return rows, beats


class SliceState:
    def __init__(self, entries):
        self.entries = entries
        self.position = 0
        self.block = 0
        self.rows_in_block = 0
        self.slots = [None] * SLOTS

    def head(self):
        return self.entries[self.position]


def run(x_beats, nz_beats, rl_beats, lanes=LANES):
    # Execute the three streams and return the y beats and the ERROR value
    tiles, error = split_tiles(x_beats)
    nz_passes = split_passes(nz_beats, "nonzero")
    rl_passes = split_passes(rl_beats, "row-length")
    if not len(tiles) == len(nz_passes) == len(rl_passes):
        raise StreamUndefined(
            f"{len(tiles)} tiles, {len(nz_passes)} nonzero passes, {len(rl_passes)} row-length passes"
        )

    engine = Engine(lanes)
    engine.flag(error)
    y_beats = []
    pass_rows = []
    pass_blocks = []
    completed = 0
    try:
        for tile, nz_pass, rl_pass in zip(tiles, nz_passes, rl_passes):
            rows, beats, blocks = engine.run_pass(tile, nz_pass, rl_pass)
            y_beats.extend(beats)
            pass_rows.append(rows)
            pass_blocks.append(blocks)
            completed += 1
    except (_OrderStop, KeyError, StreamUndefined):
        # After an ORDER error the engine may stop, so the rest is left undefined.
        if not engine.error & ORDER_ERROR:
            raise

    y_defined = not engine.error & (COLUMN_ERROR | ORDER_ERROR) and not engine.undefined_x
    return EngineResult(
        y_beats=y_beats,
        error=engine.error,
        y_defined=y_defined,
        passes=completed,
        lanes_taken=engine.lanes_taken,
        nonzeros=engine.nonzeros,
        pass_rows=pass_rows,
        pass_blocks=pass_blocks,
        row_spans=engine.row_spans,
    )
