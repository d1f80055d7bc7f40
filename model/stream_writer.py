# Stream writer

from dataclasses import dataclass

SLICES = 4
SLOTS = 4
LANES = 4
TILE_COLUMNS = 2048
TILE_WORDS = 8
BLOCK_ROWS = 1024
MAX_ROW_LENGTH = 2048

LANE_BITS = 48
PAD_LANE = 1 << 47
UNUSED_FIELD = 0x8000
EMPTY_BLOCK = 0x8001
LAST_ROW_FLAG = 0x1000


@dataclass
class CsrMatrix:
    rows: int
    columns: int
    row_pointers: list
    column_indices: list
    values: list

    def row(self, index):
        start = self.row_pointers[index]
        end = self.row_pointers[index + 1]
        return self.column_indices[start:end], self.values[start:end]


@dataclass
class PassStreams:
    x_beats: list
    nz_beats: list
    rl_beats: list
    permutation: list
    block_sizes: list
    column_start: int
    column_count: int
    nonzeros: int


def block_sizes_for(rows, block_rows=BLOCK_ROWS):
    sizes = [block_rows] * (rows // block_rows)
    if rows % block_rows:
        sizes.append(rows % block_rows)
    return sizes


def balancing_permutation(lengths, block_sizes, slices=SLICES):
    # Sort rows by length, then deal each group of four to the least loaded slices
    order = sorted(range(len(lengths)), key=lambda row: (-lengths[row], row))
    load = [0] * slices
    permutation = [None] * len(lengths)
    start = 0
    for size in block_sizes:
        for group_start in range(start, start + size, slices):
            group = order[group_start:min(group_start + slices, start + size)]
            targets = sorted(range(len(group)), key=lambda s: (load[s], s))
            for row, target in zip(group, targets):
                permutation[group_start + target] = row
                load[target] += max(lengths[row], 1)
        start += size
    return permutation


def write_tile(words):
    # Pack x words eight to a beat, x_tlast on the last beat
    if not 1 <= len(words) <= TILE_COLUMNS:
        raise ValueError(f"tile of {len(words)} columns")
    count = (len(words) + TILE_WORDS - 1) // TILE_WORDS
    beats = []
    for address in range(count):
        data = 0
        for word, value in enumerate(words[TILE_WORDS * address:TILE_WORDS * (address + 1)]):
            data |= (value & 0xFFFFFFFF) << (32 * word)
        beats.append((data, address == count - 1))
    return beats


class RowLengthPacker:
    def __init__(self):
        self.beats = []
        self.current = [[] for _ in range(SLICES)]

    def add(self, groups):
        # Put the entries of one nonzero beat into the open beat if every slice's fit
        if not any(groups):
            return
        if all(len(open_fields) + len(new) <= 2 for open_fields, new in zip(self.current, groups)):
            for open_fields, new in zip(self.current, groups):
                open_fields.extend(new)
            return
        if any(self.current):
            self.close()
        pending = [list(new) for new in groups]
        while True:
            for slice_index in range(SLICES):
                self.current[slice_index].extend(pending[slice_index][:2])
                pending[slice_index] = pending[slice_index][2:]
            if not any(pending):
                return
            self.close()

    def close(self, last=False):
        data = 0
        for slice_index, fields in enumerate(self.current):
            fields = fields + [UNUSED_FIELD] * (2 - len(fields))
            data |= fields[0] << (32 * slice_index)
            data |= fields[1] << (32 * slice_index + 16)
        self.beats.append((data, last))
        self.current = [[] for _ in range(SLICES)]

    def finish(self):
        if any(self.current) or not self.beats:
            self.close(last=True)
        else:
            self.beats[-1] = (self.beats[-1][0], True)
        return self.beats


def pack_pass(rows, block_sizes, lanes=LANES, extra_padding=None):
    # Walk the nonzero beats as the slices will, padding where no row may start. The optional
    # extra_padding(beat, slice, lane) pads more lanes, as a legal stream may anywhere.
    if sum(block_sizes) != len(rows):
        raise ValueError("block sizes do not cover the rows")
    if not rows:
        pad_beat = sum(PAD_LANE << (LANE_BITS * lane) for lane in range(SLICES * lanes))
        return [(pad_beat, True)], [(sum(UNUSED_FIELD << (16 * i) for i in range(2 * SLICES)), True)]

    # Give each slice its entries, blocks closed by the last-row flag or 0x8001
    entries = [[] for _ in range(SLICES)]
    empty_block = [{} for _ in range(SLICES)]
    row_block = [0] * len(rows)
    row_code = [0] * len(rows)
    start = 0
    for block, size in enumerate(block_sizes):
        if not 1 <= size <= SLICES * 256:
            raise ValueError(f"block of {size} rows")
        for slice_index in range(SLICES):
            members = list(range(start + slice_index, start + size, SLICES))
            if not members:
                empty_block[slice_index][len(entries[slice_index])] = block
                entries[slice_index].append(None)
            for row in members:
                length = len(rows[row][0])
                if length > MAX_ROW_LENGTH:
                    raise ValueError(f"row of {length} nonzeros")
                row_block[row] = block
                row_code[row] = length | (LAST_ROW_FLAG if row == members[-1] else 0)
                entries[slice_index].append(row)
        start += size

    open_rows = list(block_sizes)
    ended_blocks = 0
    started_blocks = 0
    unfinished = len(rows)
    slots = [[None] * SLOTS for _ in range(SLICES)]
    cursor = [0] * SLICES
    nz_beats = []
    row_lengths = RowLengthPacker()

    def end_row(row):
        nonlocal unfinished
        open_rows[row_block[row]] -= 1
        unfinished -= 1

    beat = 0
    while unfinished:
        # Count the blocks whose rows all ended in earlier beats
        while ended_blocks < len(block_sizes) and open_rows[ended_blocks] == 0:
            ended_blocks += 1

        data = 0
        started = [[] for _ in range(SLICES)]
        for slice_index in range(SLICES):
            slot = beat % SLOTS
            for lane in range(lanes):
                shift = LANE_BITS * (lanes * slice_index + lane)
                if extra_padding is not None and extra_padding(beat, slice_index, lane):
                    data |= PAD_LANE << shift
                    continue
                current = slots[slice_index][slot]

                # Start the slice's next row if the two-open-blocks rule allows
                if current is None:
                    position = cursor[slice_index]
                    skipped = []
                    while position < len(entries[slice_index]) and entries[slice_index][position] is None:
                        if empty_block[slice_index][position] >= started_blocks:
                            break
                        skipped.append(EMPTY_BLOCK)
                        position += 1
                    if position == len(entries[slice_index]) or entries[slice_index][position] is None:
                        data |= PAD_LANE << shift
                        continue
                    row = entries[slice_index][position]
                    if row_block[row] >= ended_blocks + 2:
                        data |= PAD_LANE << shift
                        continue
                    cursor[slice_index] = position + 1
                    started[slice_index].extend(skipped + [row_code[row]])
                    started_blocks = max(started_blocks, row_block[row] + 1)
                    if not rows[row][0]:
                        end_row(row)
                        continue
                    current = [row, 0]
                    slots[slice_index][slot] = current

                # Place the row's next nonzero
                row, index = current
                columns, values = rows[row]
                data |= ((columns[index] << 32) | (values[index] & 0xFFFFFFFF)) << shift
                current[1] += 1
                if current[1] == len(columns):
                    slots[slice_index][slot] = None
                    end_row(row)

        # Send each slice's 0x8001 entries with the beat that starts their block's first row.
        # Held back any longer, they would fill the other slices' queues with rows of later blocks.
        for slice_index in range(SLICES):
            position = cursor[slice_index]
            while empty_block[slice_index].get(position, len(block_sizes)) < started_blocks:
                started[slice_index].append(EMPTY_BLOCK)
                position += 1
            cursor[slice_index] = position

        nz_beats.append((data, False))
        row_lengths.add(started)
        beat += 1

    # Close trailing blocks that have no row for a slice
    trailing = [[EMPTY_BLOCK] * (len(entries[s]) - cursor[s]) for s in range(SLICES)]
    row_lengths.add(trailing)
    nz_beats[-1] = (nz_beats[-1][0], True)
    return nz_beats, row_lengths.finish()


def write_pass(rows, x_words, permute=True, block_rows=BLOCK_ROWS, block_sizes=None,
               check_columns=True, column_start=0, lanes=LANES, extra_padding=None):
    # Write one pass: rows are (columns, values) in the host's order, columns within the tile
    if check_columns:
        for columns, _ in rows:
            if any(not 0 <= column < len(x_words) for column in columns):
                raise ValueError("column outside the tile")
    if block_sizes is None:
        block_sizes = block_sizes_for(len(rows), block_rows)
    lengths = [len(columns) for columns, _ in rows]
    if permute:
        permutation = balancing_permutation(lengths, block_sizes)
    else:
        permutation = list(range(len(rows)))
    nz_beats, rl_beats = pack_pass([rows[row] for row in permutation], block_sizes, lanes, extra_padding)
    return PassStreams(
        x_beats=write_tile(x_words),
        nz_beats=nz_beats,
        rl_beats=rl_beats,
        permutation=permutation,
        block_sizes=list(block_sizes),
        column_start=column_start,
        column_count=len(x_words),
        nonzeros=sum(lengths),
    )


def write_matrix(matrix, x_words, permute=True, tile_columns=TILE_COLUMNS, block_rows=BLOCK_ROWS,
                 lanes=LANES):
    # Write one pass for each column tile of the matrix
    passes = []
    for column_start in range(0, matrix.columns, tile_columns):
        column_end = min(column_start + tile_columns, matrix.columns)
        rows = []
        for row in range(matrix.rows):
            columns, values = matrix.row(row)
            kept = [(c - column_start, v) for c, v in zip(columns, values) if column_start <= c < column_end]
            rows.append(([c for c, _ in kept], [v for _, v in kept]))
        passes.append(write_pass(rows, x_words[column_start:column_end], permute=permute,
                                 block_rows=block_rows, column_start=column_start, lanes=lanes))
    return passes


def concatenate(passes):
    x_beats, nz_beats, rl_beats = [], [], []
    for streams in passes:
        x_beats += streams.x_beats
        nz_beats += streams.nz_beats
        rl_beats += streams.rl_beats
    return x_beats, nz_beats, rl_beats
