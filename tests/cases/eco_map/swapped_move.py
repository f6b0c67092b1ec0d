# Egress drop with one fault: a moved pin on the wrong new net

import importlib.util
import os

_path = os.path.join(os.path.dirname(__file__), "..", "..", "..", "eco", "egress_drop_map.py")
_spec = importlib.util.spec_from_file_location("egress_drop_map", _path)
_change = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(_change)

SPARSE = _change.SPARSE
REPEAT = _change.REPEAT
WATCHED = _change.WATCHED
check = _change.check


def build(patch):
    _change.build(patch)

    # Put the first read-back register on the second one's new next state
    first = next(index for index, move in enumerate(patch.moves) if "read_data_q[0]" in move[0])
    second = next(move for move in patch.moves if "read_data_q[1]" in move[0])
    name, pin, _ = patch.moves[first]
    patch.moves[first] = (name, pin, second[2])
