# Slot model tests

import collections
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

import mre_model as model  # noqa: E402

SEEDS = (1, 2, 3, 4)
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (-?\d+)$")


def copies_by_ingress(result, egress, first_slot, last_slot):
    counts = collections.Counter()
    for port, cell, first, _ in result.copies:
        slot = first // model.SLOT_CYCLES
        if port == egress and first_slot <= slot < last_slot:
            counts[cell.ingress] += 1
    return [counts[i] for i in range(model.PORTS)]


# Throughput

def test_saturation_fill_at_planned_depth():
    fill, result = model.saturation_fill(12)
    print(f"saturation at depth 12: fill {fill}%")
    assert result.violations == []
    assert fill >= model.FILL_TARGET_PCT


def test_printed_figures_and_minimum_depth():
    run = subprocess.run([sys.executable, "-B", str(ROOT / "model/mre_model.py")],
                         capture_output=True, text=True, timeout=120)
    print(run.stdout)
    assert run.returncode == 0, run.stderr
    figures = {}
    for line in run.stdout.splitlines():
        if line.startswith("FIGURE"):
            match = FIGURE_LINE.match(line)
            assert match, f"unparsed line: {line}"
            figures[match.group(1)] = int(match.group(2))
    for depth in model.PLANNED_DEPTHS:
        assert figures[f"egress_fill_pct_depth{depth}"] >= 95
    assert figures["head_wait_max_slots"] <= 8
    printed = figures["egress_depth_min_95pct"]

    # Recompute the minimum on both sides of the printed depth
    assert model.saturation_fill(printed)[0] >= 95
    assert model.saturation_fill(printed - 1)[0] < 95
    assert printed <= min(model.PLANNED_DEPTHS)


# Copies, order and credits

@pytest.mark.parametrize("seed", SEEDS)
def test_random_multicast_copies(seed):
    workload = model.random_multicast(seed, error_rate=0.2)
    result = model.simulate(model.Config(), workload)
    failures = model.check(result)
    print(f"seed {seed}: {len(result.copies)} copies in {result.cycles} "
          f"cycles, {len(failures)} failures")
    assert failures == []

    # Make sure the special cells were there to be checked
    cells = result.cells
    assert any(c.bitmap == 0 and not c.uncorrectable for c in cells)
    assert any(c.uncorrectable and c.bitmap for c in cells)
    assert any(c.corrected and c.bitmap for c in cells)
    for cell in cells:
        if cell.uncorrectable or cell.bitmap == 0:
            assert cell.copies == [] and cell.leave_slot == cell.head_slot


def test_drained_saturation_and_fanout_one():
    for workload in (model.saturation(slots=100), model.fanout_one(64)):
        result = model.simulate(model.Config(), workload)
        failures = model.check(result)
        print(f"{workload.name}: {len(result.copies)} copies, "
              f"{len(failures)} failures")
        assert failures == []


def test_fanout_one_fills_every_egress():
    result = model.simulate(model.Config(), model.fanout_one(200), 200 * 4)
    fill = result.fill_pct(first_slot=50, slots=100)
    print(f"fanout-1 back to back: fill {fill}%")
    assert result.violations == []
    assert fill == 100


# Scheduling

@pytest.mark.parametrize("seed", SEEDS)
def test_head_wait_bound(seed):
    workload = model.random_multicast(seed, cells_per_ingress=300, idle=0.1)
    result = model.simulate(model.Config(), workload)
    waits = result.head_waits()
    print(f"seed {seed}: longest head wait {max(waits)} slots, "
          f"{result.credit_stalls} credit stalls")
    assert model.check(result) == []
    assert result.credit_stalls == 0 and result.held_requests == 0
    assert max(waits) <= 8


def test_residue_loop_one_head_per_slot():
    workload = model.fanout_one(40, ingresses=[0],
                                destination=lambda i, n: n % model.PORTS)
    result = model.simulate(model.Config(), workload)
    assert model.check(result) == []
    cells = sorted(result.cells, key=lambda c: c.seq)
    leaves = [c.leave_slot for c in cells]
    starts = [first for _, _, first, _ in
              sorted(result.copies, key=lambda copy: copy[1].seq)]
    gaps = set(b - a for a, b in zip(starts, starts[1:]))
    print(f"heads left in slots {leaves[0]} to {leaves[-1]}, "
          f"copy spacing {sorted(gaps)} cycles")
    assert [b - a for a, b in zip(leaves, leaves[1:])] == [1] * (len(leaves) - 1)
    assert gaps == {model.SLOT_CYCLES}


def test_unicast_hold():
    def hold(slot):
        return 0x08 if slot % 3 == 0 else 0x81 if slot % 5 == 0 else 0

    workload = model.saturation(slots=120)
    workload.hold = hold
    result = model.simulate(model.Config(), workload)
    assert model.check(result) == []
    held_slots = 0
    for slot, grants in result.grants.items():
        mask = hold(slot)
        for egress in range(model.PORTS):
            if mask >> egress & 1:
                assert egress not in grants, f"egress {egress} slot {slot}"
        if mask and grants:
            held_slots += 1
    # See no copy leave a held egress for that slot
    starts = {(port, first) for port, _, first, _ in result.copies}
    assert {first % model.SLOT_CYCLES for _, first in starts} == {2}
    for slot in result.grants:
        mask = hold(slot)
        for egress in range(model.PORTS):
            if mask >> egress & 1:
                assert (egress, slot * model.SLOT_CYCLES + 6) not in starts
    print(f"{held_slots} held slots with grants on other egresses")
    assert held_slots > 20
    assert any(3 in grants for slot, grants in result.grants.items()
               if not hold(slot))


def test_half_rate_egress_starves_plain_pointer():
    window = (50, 450)
    served = {}
    for arbitration in (model.PLAIN_POINTER, model.SHARED_ORDER):
        config = model.Config(arbitration=arbitration)
        result = model.simulate(config, model.half_rate_egress(),
                                window[1] * model.SLOT_CYCLES)
        assert result.violations == []
        served[arbitration] = copies_by_ingress(result, 0, *window)
        print(f"{arbitration}: copies per ingress at egress 0 "
              f"{served[arbitration]}")
    assert min(served[model.PLAIN_POINTER]) == 0
    assert min(served[model.SHARED_ORDER]) > 0


# Egress drop

FAILED = 3
FOREVER = 10 ** 9


def failed_link(down, drop=None, seed=11, cells_per_ingress=120):
    workload = model.random_multicast(seed, cells_per_ingress, idle=0.1)
    workload.link_down = {FAILED: range(*down)}
    if drop is not None:
        workload.drop = lambda slot: 1 << FAILED if slot in range(*drop) else 0
    return workload


def names_failed(cell, table):
    return not cell.uncorrectable and table.get(cell.gid, 0) >> FAILED & 1


def test_failed_link_stalls_every_ingress():
    workload = failed_link((40, FOREVER))
    engine = model.Engine(model.Config(), workload)
    result = engine.run(600 * model.SLOT_CYCLES)
    last = max(slot for slot, grants in result.grants.items() if grants)
    waiting = [i for i in range(model.PORTS) if engine.head[i] is not None]
    print(f"egress {FAILED} without credit from slot 40: last grant in slot "
          f"{last}, heads waiting at ingresses {waiting}, "
          f"{result.credit_stalls} credit stalls")
    assert result.violations == []
    assert not result.drained
    assert last < 500
    assert waiting == list(range(model.PORTS))
    for i in waiting:
        assert engine.residue[i] >> FAILED & 1
        assert engine.up_queue[i] or engine.fetch[i] != engine.tail[i]


def test_drop_drains_failed_link():
    workload = failed_link((40, FOREVER), drop=(150, FOREVER))
    engine = model.Engine(model.Config(), workload)
    result = engine.run(2000 * model.SLOT_CYCLES)
    assert result.violations == []
    assert all(cell.leave_slot is not None for cell in result.cells)

    # Check that every other egress gets each copy it is named for
    delivered = collections.defaultdict(list)
    for egress, cell, _, _ in result.copies:
        delivered[id(cell)].append(egress)
    stuck = []
    for cell in result.cells:
        bitmap = 0 if cell.uncorrectable else workload.table.get(cell.gid, 0)
        others = [e for e in range(model.PORTS)
                  if bitmap >> e & 1 and e != FAILED]
        assert sorted(e for e in delivered[id(cell)] if e != FAILED) == others
        if names_failed(cell, workload.table) and not cell.dropped \
                and FAILED not in delivered[id(cell)]:
            stuck.append(cell)
    dropped = sum(FAILED in cell.dropped for cell in result.cells)
    print(f"egress {FAILED} dropped from slot 150: {dropped} copies "
          f"discarded, {len(stuck)} held in its buffer, all cells left by "
          f"slot {max(c.leave_slot for c in result.cells)}")

    # Only grants from slot 150 on are discarded, and none of them arrives
    for slot, grants in result.grants.items():
        if FAILED in grants:
            assert bool(result.discards[slot] >> FAILED & 1) == (slot >= 150)
    assert dropped > 100

    # The copies granted before the drop wait in the buffer, partly sent
    partial = engine.assembling[FAILED]
    unsent = len(engine.buffer[FAILED]) + (engine.out_q[FAILED] is not None)
    assert len(stuck) * model.CELL_BEATS == unsent + (partial[1] if partial
                                                      else 0)
    assert engine.counter[FAILED] + len(engine.buffer[FAILED]) \
        == engine.depth


def test_drop_clear_resumes():
    workload = failed_link((40, 250), drop=(150, 300))
    result = model.simulate(model.Config(), workload)
    failures = model.check(result)
    after = [slot for slot, grants in result.grants.items()
             if FAILED in grants and slot >= 300]
    arrived = [cell for egress, cell, first, _ in result.copies
               if egress == FAILED and first >= 300 * model.SLOT_CYCLES]
    print(f"drop cleared at slot 300: {len(after)} grants and "
          f"{len(arrived)} copies at egress {FAILED} after it, "
          f"{len(failures)} failures")
    assert failures == []
    assert all(not result.discards[slot] for slot in after)
    assert len(after) > 50 and len(arrived) == len(after)


def test_credit_count_after_clear_is_free_beats():
    # Clear the drop while the link is still down, then bring it back
    workload = failed_link((40, 500), drop=(150, 300))
    engine = model.Engine(model.Config(), workload)
    engine.run(300 * model.SLOT_CYCLES + 1)
    pending = sum(engine.credit_pipe[FAILED])
    free = engine.depth - len(engine.buffer[FAILED]) - pending
    print(f"at the clear: count {engine.counter[FAILED]}, buffer "
          f"{len(engine.buffer[FAILED])} beats, {pending} credits on the way")
    assert engine.unwritten[FAILED] == 0
    assert engine.counter[FAILED] == free
    result = engine.run()
    assert model.check(result) == []
    waits = [slot for slot, grants in result.grants.items()
             if FAILED in grants and 300 <= slot < 500]
    assert waits == []
    assert any(FAILED in grants for slot, grants in result.grants.items()
               if slot >= 500)


def test_dropped_egress_counts_as_not_full():
    workload = failed_link((0, FOREVER), drop=(0, FOREVER),
                           cells_per_ingress=300)
    result = model.simulate(model.Config(), workload)
    waits = result.head_waits()
    print(f"egress {FAILED} dropped throughout: longest head wait "
          f"{max(waits)} slots, {result.credit_stalls} credit stalls")
    assert model.check(result) == []
    assert result.credit_stalls == 0
    assert max(waits) <= 8
    assert all(egress != FAILED for egress, _, _, _ in result.copies)


def test_saturation_fill_without_dropped_egress():
    slots = model.WARMUP_SLOTS + model.WINDOW_SLOTS
    workload = model.saturation(slots)
    workload.drop = lambda slot: 1 << FAILED
    result = model.simulate(model.Config(), workload,
                            slots * model.SLOT_CYCLES)
    beats = sum(result.beats_by_slot[model.WARMUP_SLOTS:slots])
    fill = beats * 100 // ((model.PORTS - 1) * model.CELL_BEATS
                           * model.WINDOW_SLOTS)
    print(f"saturation with egress {FAILED} dropped: fill {fill}% of the "
          f"other egresses")
    assert result.violations == []
    assert fill >= model.FILL_TARGET_PCT
    assert all(egress != FAILED for egress, _, _, _ in result.copies)


# Pipeline

def measure_timeline(config):
    workload = model.fanout_one(1, ingresses=[2], destination=lambda i, n: 5)
    engine = model.Engine(config, workload)
    engine.trace = []
    engine.run()
    grant = next(t for kind, _, _, t in engine.trace if kind == "grant")
    writes = [t for kind, _, _, t in engine.trace if kind == "write"]
    credits = [t for kind, _, _, t in engine.trace if kind == "credit"]
    return grant, writes, credits


def test_timeline_matches_specification():
    grant, writes, credits = measure_timeline(model.Config())
    print(f"grant decided in cycle {grant}, writes {writes}, "
          f"credits {credits}")
    assert grant % model.SLOT_CYCLES == 1
    assert writes[0] - grant == 3
    assert credits[0] - grant == 6
    rows = {name: cycle for name, _, cycle in model.timeline()}
    assert (rows["G"], rows["XI"], rows["XO"], rows["EI"]) == (2, 2, 3, 4)
    assert rows["egress buffer"] == 5


def test_timeline_follows_added_stages():
    extra = model.Stage("station", "top", "xbo")
    for copy_path, credit_return in (
            (model.COPY_PATH, model.CREDIT_RETURN),
            (model.COPY_PATH + (extra,), model.CREDIT_RETURN),
            (model.COPY_PATH, model.CREDIT_RETURN + (extra,))):
        config = model.Config(copy_path=copy_path, credit_return=credit_return)
        grant, writes, credits = measure_timeline(config)
        rows = {name: cycle for name, _, cycle in model.timeline(config)}
        print(f"{len(copy_path)} copy and {len(credit_return)} credit stages:"
              f" write after {writes[0] - grant}, credit after "
              f"{credits[0] - grant} cycles")
        assert writes[0] - grant == rows["egress buffer"] - 2
        assert credits[0] - grant == rows["credit counter"] - 2


def test_ingress_credits_after_reset():
    workload = model.fanout_one(6, ingresses=[0])
    engine = model.Engine(model.Config(), workload)
    engine.trace = []
    engine.run()
    for ingress in range(model.PORTS):
        pulses = [t for kind, port, _, t in engine.trace
                  if kind == "ingress credit" and port == ingress]
        count = model.STORE_CELLS + len(workload.cells[ingress])
        print(f"ingress {ingress}: credit pulses in cycles {pulses[0]} to "
              f"{pulses[-1]}")
        assert pulses == list(range(1, count + 1))


def test_added_register_shows_in_fill():
    base = model.minimum_depth()[0]
    extra_copy = model.COPY_PATH[:2] + (
        model.Stage("xbo station", "top", "xbo"),) + model.COPY_PATH[2:]
    extra_credit = model.CREDIT_RETURN + (
        model.Stage("credit station", "top"),)
    extra_beat = model.COPY_PATH[:1] + (
        model.Stage("xbi station", "top", "xbi"),) + model.COPY_PATH[1:]
    variants = {
        "copy path": dict(copy_path=extra_copy),
        "credit return": dict(credit_return=extra_credit),
        "xbi bus": dict(copy_path=extra_beat),
    }
    print(f"base pipeline: minimum depth {base}")
    assert base == 10
    for name, change in variants.items():
        depth = model.minimum_depth(**change)[0]
        fill = model.saturation_fill(base, **change)[0]
        print(f"one more register on the {name}: minimum depth {depth}, "
              f"fill {fill}% at depth {base}")
        assert depth == base + 1
        assert fill < model.FILL_TARGET_PCT

        # Copies stay intact with the added register
        config = model.Config(**change)
        result = model.simulate(config, model.random_multicast(7, 80))
        assert model.check(result) == []


# Checks that must bite

def broken_credit(self, egress):
    self.counter[egress] -= 3


def broken_residue(self, residue, won):
    return residue


def xbi_station_path():
    return model.COPY_PATH[:1] + (model.Stage("xbi station", "top", "xbi"),) \
        + model.COPY_PATH[1:]


def mutation_case(name):
    if name == "credit decrement of 3":
        return model.Engine(model.Config(), model.half_rate_egress(60))
    if name == "residue not cleared":
        return model.Engine(model.Config(), model.random_multicast(5, 40))
    config = model.Config(copy_path=xbi_station_path())
    return model.Engine(config, model.random_multicast(5, 40))


MUTATIONS = ("credit decrement of 3", "residue not cleared",
             "xbi station without grant delay")


@pytest.mark.parametrize("name", MUTATIONS)
def test_checks_fail_on_broken_model(name, monkeypatch):
    engine = mutation_case(name)
    assert model.check(engine.run()) == []

    # Repeat the same run on the broken model
    engine = mutation_case(name)
    if name == "credit decrement of 3":
        monkeypatch.setattr(model.Engine, "take_credit", broken_credit)
    elif name == "residue not cleared":
        monkeypatch.setattr(model.Engine, "update_residue", broken_residue)
    else:
        engine.xbi_count = 1
    failures = model.check(engine.run(limit=20000))
    print(f"{name}: {len(failures)} failures, first: "
          f"{failures[0] if failures else None}")
    assert failures
    if name == "credit decrement of 3":
        assert any("buffer overflow" in text for text in failures)


def broken_drop_charge(self, egress, dropped):
    self.take_credit(egress)
    self.unwritten[egress] += model.CELL_BEATS


def broken_discard_ignored(self, egress, discard):
    return 0


def broken_discard_current(self, egress, discard):
    return self.workload.drop(self.t // model.SLOT_CYCLES) >> egress & 1


DROP_MUTATIONS = {
    "dropped grant takes credit": ("charge_grant", broken_drop_charge),
    "discard ignored at the crossbar": ("discards_copy",
                                        broken_discard_ignored),
    "discard from the current setting": ("discards_copy",
                                         broken_discard_current),
}


@pytest.mark.parametrize("name", DROP_MUTATIONS)
def test_drop_checks_fail_on_broken_model(name, monkeypatch):
    def workload():
        return failed_link((40, 250), drop=(150, 300))

    assert model.check(model.simulate(model.Config(), workload())) == []

    # Repeat the same run on the broken model
    hook, broken = DROP_MUTATIONS[name]
    monkeypatch.setattr(model.Engine, hook, broken)
    engine = model.Engine(model.Config(), workload())
    failures = model.check(engine.run(limit=20000))
    print(f"{name}: {len(failures)} failures, first: "
          f"{failures[0] if failures else None}")
    assert failures
