# Database access for the level checks
import os
import re
import sys

import odb

FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")


def fail(check, text):
    print(f"{check}: FAIL, {text}")
    sys.exit(1)


def read_block(check, path, level):
    # Take the database's block, failing on a missing or unreadable file
    if not os.path.isfile(path):
        fail(check, f"missing input: {level} database {path} does not exist yet")
    database = odb.dbDatabase.create()
    try:
        database = odb.read_db(database, path)
    except Exception as error:
        fail(check, f"cannot read {path}: {error}")
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        fail(check, f"cannot read {path}: no block")
    block = database.getChip().getBlock()
    if block.getName() != level:
        fail(check, f"{path} holds {block.getName()}, expected {level}")
    print(f"{check}: {level} read from {path}, {len(block.getInsts())} instances")
    return block


def is_fill(master):
    return FILL_PATTERN.match(master.getName()) is not None


def is_standard_cell(master):
    return not master.isBlock() and not is_fill(master)


def master_area(master):
    return master.getWidth() * master.getHeight()


def hierarchy_name(inst):
    # Flat netlists join levels with '.', hierarchical ones with '/'; escapes are dropped
    return inst.getName().replace("\\", "").replace("/", ".")
