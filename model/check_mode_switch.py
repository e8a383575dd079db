#!/usr/bin/env python3
# ============================================================================
# check_mode_switch.py : mode-switch east words against the reference model
# ============================================================================

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import illampu_model as m  # noqa: E402
import update_cut_ref as cut  # noqa: E402

SET_LOADED = 0
SET_REWRITTEN = 1
SET_ENGINE = 2
SET_CUT = 3

# A descriptor enters the egress queue a few cycles after its sample and
# ahead of every sample of the pass after next, so a sample taken two passes
# later means that the descriptor was taken before it.
DESCRIPTOR_LAG_PASSES = 2

# Bursts must open and close on at least this many cells in each channel of
# each plan over the run.
MIN_BURST_CELLS = 4

MAX_REPORTED = 4


# ---------------------------------------------------------------- inputs
class Trace:
    def __init__(self, path):
        self.data = None
        self.faults = set()
        self.kinds = []
        self.weights = defaultdict(dict)
        self.words = []
        self.epochs = {}
        self.engine = (-1, "none")
        self.rewrite = (-1, -1, 0)
        self.cut = (-1, -1, -1)
        self.status = {}
        self.flushes = []
        self.bench = None
        for line in open(path, errors="replace"):
            fields = line.split()
            if line.startswith("BENCH CHECKS"):
                self.bench = line.strip()
            if not fields or fields[0] != "TRACE":
                continue
            kind = fields[1]
            if kind == "data":
                self.data = fields[2]
            elif kind == "fault":
                self.faults.add(fields[2])
            elif kind == "switch":
                self.kinds.append(fields[3])
            elif kind == "weights":
                self.weights[int(fields[2])][int(fields[3])] = [int(word, 16) for word in fields[4:]]
            elif kind == "word":
                self.words.append(int(fields[2], 16))
            elif kind == "epoch":
                self.epochs[int(fields[2])] = (int(fields[4]), int(fields[6]), int(fields[7]))
            elif kind == "engine":
                self.engine = (int(fields[2]), fields[3])
            elif kind == "rewrite":
                self.rewrite = (int(fields[2]), int(fields[3]), int(fields[4]))
            elif kind == "cut":
                self.cut = (int(fields[2]), int(fields[3]), int(fields[4]))
            elif kind == "status":
                self.status[int(fields[2])] = (int(fields[3]), int(fields[4], 16))
            elif kind == "flush":
                self.flushes.append(int(fields[2]))


class Data:
    def __init__(self, path):
        words = [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]
        (self.lanes, self.cells, self.pool_size, self.bank, register_base, register_count, pool_base,
         weight_base, beam_base, _, total, _, self.sets) = words[:13]
        if total != len(words):
            raise ValueError("%s holds %d words, its directory says %d" % (path, len(words), total))
        names = {address: name for name, address in m.REG.items()}
        registers = {names[words[register_base + 2 * k]]: words[register_base + 2 * k + 1]
                     for k in range(register_count)}
        registers["CTRL"] = 0x2
        self.config = m.Config(registers)
        self.pool = [[m.unpack_iq(words[pool_base + s * m.ELEMENTS + e]) for e in range(m.ELEMENTS)]
                     for s in range(self.pool_size)]
        self.weights = [[tuple(words[weight_base + (k * self.cells + c) * m.ELEMENTS + e]
                               for e in range(m.ELEMENTS)) for c in range(self.cells)]
                        for k in range(self.sets)]
        self.beams = [[[m.unpack_iq(words[beam_base + (k * self.pool_size + s) * self.cells + c])
                        for c in range(self.cells)] for s in range(self.pool_size)] for k in range(self.sets)]

    def pool_of(self, epoch, index):
        if index < self.bank:
            return index
        return self.bank + (index - self.bank + 5 * epoch) % (self.pool_size - self.bank)


# ---------------------------------------------------------------- checker
class Checker:
    def __init__(self, trace, data):
        self.trace = trace
        self.data = data
        self.errors = 0
        self.beams = {}
        self.switches = len(trace.kinds)

    def fail(self, message):
        self.errors += 1
        if self.errors <= 60:
            print("ERROR: %s" % message)

    def plan_of(self, epoch):
        return m.PLAN_AIS if epoch == 0 else (m.PLAN_VDE if (epoch - 1) % 2 == 0 else m.PLAN_AIS)

    def beam(self, weights, snapshot, cell):
        """The model's beam from the data file for a whole weight set, and
        from the model's beam function for a mix of sets."""
        for k in range(self.data.sets):
            if weights == self.data.weights[k][cell]:
                i, q = self.data.beams[k][snapshot][cell]
                if "corrupt_beam" in self.trace.faults and (k, snapshot, cell) == (SET_LOADED, 0, 5):
                    q ^= 1
                return i, q
        key = (weights, snapshot)
        if key not in self.beams:
            self.beams[key] = m.beam(list(weights), self.data.pool[snapshot], self.data.config.beam_shift)
        return self.beams[key]

    # ------------------------------------------------------------ weights
    def held_weights(self):
        """Weights of every cell from each epoch on, by the rules of weight
        writes and engine updates, checked against the memories."""
        data = self.data
        trace = self.trace
        rewrite_switch, rewritten_cell, rewritten = trace.rewrite
        engine_switch, engine_state = trace.engine
        cut_switch, cut_cell, cut_element = trace.cut
        held = [list(data.weights[SET_LOADED])]
        self.updating = {}
        for epoch in range(self.switches):
            old = held[epoch]
            new = list(old)
            if epoch == rewrite_switch:
                cell = rewritten_cell
                new[cell] = data.weights[SET_REWRITTEN][cell][:rewritten] + old[cell][rewritten:]
            update = SET_ENGINE if epoch == engine_switch else SET_CUT if epoch == cut_switch else None
            dump = trace.weights.get(epoch + 1, {})
            if update is not None:
                target = data.weights[update]
                changed = []
                for cell in range(data.cells):
                    if epoch == cut_switch and cell == cut_cell:
                        if "wrong_partial" in trace.faults:
                            new[cell] = target[cell]
                        else:
                            new[cell] = target[cell][:cut_element + 1] + old[cell][cut_element + 1:]
                    elif dump.get(cell) is not None and tuple(dump[cell]) == target[cell]:
                        new[cell] = target[cell]
                    if new[cell] == target[cell] and old[cell] != target[cell]:
                        changed.append(cell)
                self.updating[epoch] = {cell: target[cell] for cell in changed}
                holding = sum(new[cell] == target[cell] for cell in range(data.cells))
                if update == SET_ENGINE:
                    print("FIGURE engine switch %d %s: %d cells took the engine's weights, %d of %d hold them" % (
                        epoch, engine_state, len(changed), holding, data.cells))
                    if engine_state == "search" and changed:
                        self.fail("%d cells took the engine's weights, but the update was cut in its search" %
                                  len(changed))
                    if engine_state == "done" and holding != data.cells:
                        self.fail("%d of %d cells hold the engine's weights after a complete update" % (
                            holding, data.cells))
                    if engine_state == "writing" and not 0 < len(changed) < data.cells:
                        self.fail("%d of %d cells took the engine's weights, but the update was cut in its writes"
                                  % (len(changed), data.cells))
                else:
                    print("FIGURE cut switch %d: %d cells took the cut update's weights, cell %d holds them in "
                          "elements 0 to %d and its earlier weights above" % (epoch, len(changed), cut_cell,
                                                                               cut_element))
                    if not 0 <= cut_element < m.ELEMENTS - 1:
                        self.fail("cut switch %d: last element written %d, not inside a cell" % (epoch, cut_element))
                    elif new[cut_cell] in (old[cut_cell], target[cut_cell]):
                        self.fail("cut switch %d: cell %d would look whole after the cut" % (epoch, cut_cell))
                    if not changed:
                        self.fail("cut switch %d: no cell took the cut update's weights" % epoch)
            held.append(new)

        # the memories against the rules
        for epoch in range(self.switches + 1):
            dump = trace.weights.get(epoch)
            if dump is None or len(dump) != data.cells:
                self.fail("weights of epoch %d missing from the trace" % epoch)
                continue
            for cell in range(data.cells):
                if tuple(dump[cell]) != held[epoch][cell]:
                    elements = [e for e in range(m.ELEMENTS) if dump[cell][e] != held[epoch][cell][e]]
                    self.fail("epoch %d: weights of cell %d differ from the rule in elements %s" % (
                        epoch, cell, ",".join(str(e) for e in elements)))
        return held

    # ------------------------------------------------------------ words
    def epochs(self):
        taken = [[]]
        for word in self.trace.words:
            if word >> 62 == m.KIND_PLAN:
                epoch = len(taken) - 1
                if word != m.plan_word(self.plan_of(epoch + 1)):
                    self.fail("plan-change word %016x after epoch %d, model %016x" % (
                        word, epoch, m.plan_word(self.plan_of(epoch + 1))))
                taken.append([])
            else:
                taken[-1].append(word)
        if len(taken) != self.switches + 1:
            self.fail("%d epochs in the east words, %d switches" % (len(taken), self.switches))
        return taken

    def check_epoch(self, epoch, words, weights, statistics):
        data = self.data
        config = data.config
        plan = self.plan_of(epoch)
        last = epoch == self.switches
        snapshots, complete_0, complete_1 = self.trace.epochs.get(epoch, (0, -1, -1))
        complete = snapshots if last else complete_0 + (complete_1 if plan == m.PLAN_AIS else 0)
        samples = [word for word in words if word >> 62 == m.KIND_SAMPLE]
        descriptors = [word for word in words if word >> 62 == m.KIND_DESCRIPTOR]

        current = list(weights)
        pending = dict(self.updating.get(epoch, {}))
        # The states take NOISE_INIT as it is at the memory clear after rst_n,
        # which is before the run writes its own value, and the written value
        # at every plan change.
        noise = m.RESET_VALUES["NOISE_INIT"] & 0x3FF if epoch == 0 else config.noise_init[plan]
        states = [[m.BurstState(noise) for _ in range(data.cells)] for _ in range(2)]
        expected_samples = []
        expected_descriptors = []
        position = 0
        for index in range(complete):
            chan = 0 if plan == m.PLAN_VDE else index % 2
            stamp = index if plan == m.PLAN_VDE else index // 2
            snapshot = data.pool_of(epoch, index)
            for number in range(m.CELLS_PER_LANE):
                for lane in range(data.lanes):
                    cell = lane * m.CELLS_PER_LANE + number
                    i, q = self.beam(current[cell], snapshot, cell)

                    # a cell being updated may change to its new weights at any beam
                    if cell in pending:
                        new_i, new_q = self.beam(pending[cell], snapshot, cell)
                        if (new_i, new_q) != (i, q) and position < len(samples) and \
                                samples[position] & 0xFFFFFFFF == m.pack_iq(new_i, new_q):
                            current[cell] = pending.pop(cell)
                            i, q = new_i, new_q

                    state, event, energy = m.burst_step(states[chan][cell], i, q, True, config)
                    states[chan][cell] = state
                    if state.open or config.raw:
                        expected_samples.append((m.sample_word(chan, cell, state.open, stamp, i, q), snapshot))
                    if event is not None:
                        expected_descriptors.append((m.descriptor_word(chan, cell, int(event == "start"), stamp,
                                                                       state.doppler, state.noise, energy),
                                                     position))
                    position += 1

        # samples: the model's sequence, cut short anywhere
        mismatches = 0
        for k, word in enumerate(samples):
            if k >= len(expected_samples):
                self.fail("epoch %d: sample %d %016x beyond the %d of the complete snapshots" % (
                    epoch, k, word, len(expected_samples)))
                mismatches += 1
                break
            model, snapshot = expected_samples[k]
            if word != model:
                mismatches += 1
                if mismatches <= MAX_REPORTED:
                    cell = (model >> 53) & 0xFF
                    self.fail("beam mismatch, epoch %d sample %d (snapshot %d pool %d, channel %d, cell %d): "
                              "%016x, model %016x" % (epoch, k, k // data.cells, snapshot, (model >> 61) & 1,
                                                      cell, word, model))
        if last and len(samples) != len(expected_samples):
            self.fail("epoch %d: %d samples after the last switch, model %d" % (epoch, len(samples),
                                                                                len(expected_samples)))

        # descriptors: the model's sequence, none left out before a later sample
        descriptor_mismatches = 0
        for k, word in enumerate(descriptors):
            if k >= len(expected_descriptors) or word != expected_descriptors[k][0]:
                descriptor_mismatches += 1
                if descriptor_mismatches <= MAX_REPORTED:
                    model = expected_descriptors[k][0] if k < len(expected_descriptors) else None
                    self.fail("descriptor mismatch, epoch %d descriptor %d: %016x, model %s" % (
                        epoch, k, word, "none" if model is None else "%016x" % model))
        lag = DESCRIPTOR_LAG_PASSES * data.lanes
        owed = sum(1 for _, at in expected_descriptors if last or at + lag < len(samples))
        if len(descriptors) < owed:
            self.fail("descriptor mismatch, epoch %d: %d descriptors taken, %d owed by the samples taken" % (
                epoch, len(descriptors), owed))
            descriptor_mismatches += 1

        starts = 0
        for word in descriptors:
            chan = (word >> 61) & 1
            cell = (word >> 53) & 0xFF
            if (word >> 52) & 1:
                starts += 1
                statistics[(plan, chan, "start")].add(cell)
            else:
                statistics[(plan, chan, "end")].add(cell)
        opened = sum(1 for word in samples if (word >> 52) & 1)
        print("FIGURE epoch %d %s samples %d, open samples %d, descriptors %d (%d start, %d end), "
              "mismatches %d and %d" % (epoch, "vde" if plan else "ais", len(samples), opened, len(descriptors),
                                        starts, len(descriptors) - starts, mismatches, descriptor_mismatches))
        return len(samples), len(descriptors)

    # ------------------------------------------------------------ update cut
    def update_cut(self):
        """STATUS[6] after each switch against the flag model. The engine
        runs only for the engine and cut switches: the engine switch falls
        inside its update unless the update was done before the request, and
        the cut switch always does."""
        engine_switch, engine_state = self.trace.engine
        cut_switch = self.trace.cut[0]
        model = cut.UpdateCut()
        model.step(cut.RESET)
        inside = []
        expected = []
        for number in range(self.switches):
            if number == cut_switch or number == engine_switch:
                model.step(cut.START)
            if number == engine_switch and engine_state == "done":
                model.step(cut.COMPLETE)
            inside.append(int(model.busy))
            expected.append(model.step(cut.PLAN_CHANGE))

        # On the RTL the engine's busy flag at each flush shows whether the
        # switch fell inside an update, as the model takes it.
        if self.trace.flushes and self.trace.flushes != inside:
            self.fail("engine busy at the flushes %s, but the switch points give %s" % (
                "".join(map(str, self.trace.flushes)), "".join(map(str, inside))))

        cuts = 0
        for number in range(self.switches):
            if number not in self.trace.status:
                self.fail("switch %d: no STATUS read after it" % number)
                continue
            last, status = self.trace.status[number]
            if not number <= last < self.switches:
                self.fail("switch %d: STATUS read after switch %d" % (number, last))
                continue
            flag = (status >> 6) & 1
            cuts += expected[last]
            if flag != expected[last]:
                self.fail("switch %d: STATUS[6] reads %d after switch %d, model %d (update cut at switches %s)" % (
                    number, flag, last, expected[last],
                    ",".join(str(k) for k in range(self.switches) if inside[k]) or "none"))
        print("FIGURE update cut: switches inside an update %s, STATUS[6] set after %d of %d switches" % (
            ",".join(str(k) for k in range(self.switches) if inside[k]) or "none", cuts, self.switches))

    def run(self):
        self.update_cut()
        held = self.held_weights()
        taken = self.epochs()
        statistics = defaultdict(set)
        samples = 0
        descriptors = 0
        for epoch, words in enumerate(taken[:self.switches + 1]):
            counted = self.check_epoch(epoch, words, held[min(epoch, len(held) - 1)], statistics)
            samples += counted[0]
            descriptors += counted[1]

        cut_switch, cut_cell, _ = self.trace.cut
        if cut_switch >= 0:
            after = sum(1 for epoch in range(cut_switch + 1, len(taken)) for word in taken[epoch]
                        if word >> 62 == m.KIND_SAMPLE and (word >> 53) & 0xFF == cut_cell)
            print("FIGURE partly written cell %d: %d samples compared after the cut" % (cut_cell, after))

        for plan, chans in ((m.PLAN_AIS, (0, 1)), (m.PLAN_VDE, (0,))):
            for chan in chans:
                opened = statistics[(plan, chan, "start")]
                closed = statistics[(plan, chan, "end")]
                print("FIGURE bursts %s channel %d: opened on %d cells, closed on %d cells" % (
                    "vde" if plan else "ais", chan, len(opened), len(closed)))
                if len(opened) < MIN_BURST_CELLS or len(closed) < MIN_BURST_CELLS:
                    self.fail("bursts opened on %d and closed on %d cells in %s channel %d, at least %d wanted" % (
                        len(opened), len(closed), "vde" if plan else "ais", chan, MIN_BURST_CELLS))
        print("FIGURE model words compared: %d samples, %d descriptors, %d plan words" % (
            samples, descriptors, len(taken) - 1))


def main():
    parser = argparse.ArgumentParser(description="check a mode-switch log against the reference model")
    parser.add_argument("log")
    args = parser.parse_args()

    errors = 0
    try:
        trace = Trace(args.log)
    except (OSError, ValueError, IndexError) as error:
        print("ERROR: trace of %s not read: %s" % (args.log, error))
        print("MODE SWITCH FAIL: trace not read")
        return 1
    if trace.data is None or not trace.words:
        print("ERROR: no trace in %s" % args.log)
        errors += 1
    else:
        try:
            data = Data(trace.data)
        except (OSError, ValueError, IndexError, KeyError) as error:
            print("ERROR: model data: %s" % error)
            errors += 1
        else:
            checker = Checker(trace, data)
            checker.run()
            errors += checker.errors
    bench = trace.bench == "BENCH CHECKS PASS"
    if not bench:
        print("ERROR: bench checks: %s" % (trace.bench or "no verdict"))
    print("FIGURE model errors %d" % errors)
    if errors == 0 and bench:
        print("MODE SWITCH PASS")
        return 0
    print("MODE SWITCH FAIL: %d model errors, bench %s" % (errors, "passed" if bench else "failed"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
