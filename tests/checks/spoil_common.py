# Database spoiling for the bad inputs
import os
import sys

import odb


def open_copy():
    # Read the level named on the command line, to be written elsewhere
    if len(sys.argv) != 3:
        print(f"usage: {os.path.basename(sys.argv[0])} DATABASE SPOILED_DATABASE")
        sys.exit(1)
    if not os.path.isfile(sys.argv[1]):
        print(f"spoil: missing input: {sys.argv[1]} does not exist yet")
        sys.exit(1)
    database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    return database, database.getChip().getBlock()


def save(database):
    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
    odb.write_db(database, sys.argv[2])
    print(f"spoil: written to {sys.argv[2]}")
