import os
import sys

import odb


def fail(check, reason):
    print(f"{check}: FAIL {reason}")
    sys.exit(1)


def open_block(check, default):
    path = sys.argv[1] if len(sys.argv) > 1 else default
    if not os.path.isfile(path):
        fail(check, f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(check, f"{path} holds no design")
    return path, db.getChip().getBlock()
