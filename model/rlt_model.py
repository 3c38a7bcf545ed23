import bisect
import random

CELLS = 16384
WORDS = 256
LANES = 64
LEVELS = 8
SHIFTS = 32
CHANNELS = 4

ID_VALUE = 0x524C5401
STEP_RESET = 0x104

# u_retry counts tags modulo 15, because 15 is the marker's
TAGS = 15
MARKER_TAG = 15
MARKER = 0x0000601F
REPEATS = 3

REG_ID = 0x000
REG_IRQ_EN = 0x001
REG_STATUS = 0x002
REG_STEP = 0x003
REG_CMD = 0x004
REG_RESULT = 0x008
REG_ERRCNT = 0x00C
REG_SYND = 0x010
REG_OFFSET = 0x800


def sat8(value):
    return max(-128, min(127, value))


def level_reference(level):
    return 192 * level + 288


def offset_address(channel, group, half):
    return REG_OFFSET | (channel << 9) | (group << 1) | half


def command_word(tag, op, level, index, first, final, slot, offset, group):
    return ((tag & 15) | (op << 4) | (level << 5) | (index << 8) | (int(first) << 13)
            | (int(final) << 14) | (slot << 15) | ((offset & 0xFF) << 16) | (group << 24))


def cmd_register(op, level, group, passes=0, first=0, last=0, abort=False):
    return (op | (level << 1) | (passes << 4) | (group << 8) | (first << 16) | (last << 21)
            | (int(abort) << 31))


def lg(value):
    return (value + 1).bit_length() - 1


def syndrome_factor(weight):
    if weight < 64:
        return 4
    if weight < 256:
        return 3
    if weight < 1024:
        return 2
    return 1


def valley_search(counts, written):
    candidates = [s for s in range(1, SHIFTS - 1)
                  if written[s - 1] and written[s] and written[s + 1]]
    if not candidates:
        return False, 0
    smoothed = {s: counts[s - 1] + 2 * counts[s] + counts[s + 1] for s in candidates}
    valley = min(candidates, key=lambda s: (smoothed[s], s))
    found = valley not in (candidates[0], candidates[-1])
    return found, valley


def build_table(counts, written, valley, passes, soft_step, weight):
    bounds = [valley - 1 + (k - passes // 2) * soft_step for k in range(passes)]
    below = [0] * 8
    above = [0] * 8
    for s in range(SHIFTS):
        if not written[s]:
            continue
        bin_value = sum(1 for bound in bounds if s <= bound)
        if s < valley:
            below[bin_value] += counts[s]
        else:
            above[bin_value] += counts[s]
    factor = syndrome_factor(weight)
    table = 0
    for b in range(8):
        llr = 0
        if b <= passes:
            diff = lg(above[b]) - lg(below[b])
            magnitude = min((abs(diff) * factor) >> 2, 7)
            llr = magnitude if diff > 0 else -magnitude
        table |= (llr & 15) << (4 * b)
    return table


class FlashChannel:
    def __init__(self, seed, cluster=0, cluster_vt=0):
        rng = random.Random(seed)
        states = []
        for j in range(LEVELS + 1):
            centre = 192 * j + 192 + rng.randint(-24, 24)
            sigma = rng.uniform(40.0, 52.0)
            states.append((centre, sigma))
        self.vt = []
        for _ in range(CELLS):
            centre, sigma = states[rng.randrange(LEVELS + 1)]
            self.vt.append(min(4095, max(0, round(rng.gauss(centre, sigma)))))
        # cells stuck at one voltage, spread over the lanes
        for cell in rng.sample(range(CELLS), cluster):
            self.vt[cell] = cluster_vt
        self.ordered = sorted(self.vt)

    def ones(self, level, offset):
        return bisect.bisect_left(self.ordered, level_reference(level) + offset)

    def flipped(self, level, offset_a, offset_b):
        return abs(self.ones(level, offset_b) - self.ones(level, offset_a))

    def hex_lines(self):
        lines = []
        for word in range(WORDS):
            value = 0
            for lane in range(LANES):
                value |= self.vt[LANES * word + lane] << (12 * lane)
            lines.append('%0192x' % value)
        return lines


class ChannelState:
    def __init__(self):
        self.counts = [[0] * SHIFTS for _ in range(LEVELS)]
        self.written = [[False] * SHIFTS for _ in range(LEVELS)]
        self.valley = [16] * LEVELS
        self.weight = 0
        self.commands = 0
        self.slot = 0
        self.last_good = None
        self.result = 0
        self.errors = 0


class Engine:
    def __init__(self, flash):
        self.flash = list(flash)
        self.offsets = {}
        self.reset_core()

    def reset_core(self):
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.irq_en = 0
        self.status = 0
        self.step = STEP_RESET

    # registers
    def write(self, address, data):
        if address == REG_IRQ_EN:
            self.irq_en = data & 0xFFF
        elif address == REG_STATUS:
            self.status &= ~(data & 0xFFF)
        elif address == REG_STEP:
            self.step = data & 0x30F
        elif REG_ERRCNT <= address < REG_ERRCNT + CHANNELS:
            self.channels[address - REG_ERRCNT].errors = 0
        elif address >= REG_OFFSET:
            channel = (address >> 9) & 3
            group = (address >> 1) & 0xFF
            half = address & 1
            for j in range(4):
                byte = (data >> (8 * j)) & 0xFF
                self.offsets[(channel, group, 4 * half + j)] = byte - 256 if byte > 127 else byte

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_IRQ_EN:
            return self.irq_en
        if address == REG_STATUS:
            return self.status
        if address == REG_STEP:
            return self.step
        if REG_RESULT <= address < REG_RESULT + CHANNELS:
            return self.channels[address - REG_RESULT].result
        if REG_ERRCNT <= address < REG_ERRCNT + CHANNELS:
            return self.channels[address - REG_ERRCNT].errors
        if REG_SYND <= address < REG_SYND + CHANNELS:
            return self.channels[address - REG_SYND].weight
        if address >= REG_OFFSET:
            channel = (address >> 9) & 3
            group = (address >> 1) & 0xFF
            half = address & 1
            value = 0
            for j in range(4):
                value |= (self.offsets[(channel, group, 4 * half + j)] & 0xFF) << (8 * j)
            return value
        return 0

    def irq(self):
        return int((self.status & self.irq_en) != 0)

    def syndrome(self, channel, weight):
        self.channels[channel].weight = weight & 0xFFF

    def frame_error(self, channel, count=1):
        state = self.channels[channel]
        if count:
            state.errors = min(state.errors + count, 0xFFFF)
            self.status |= 1 << (4 + channel)

    def next_tag(self, channel):
        state = self.channels[channel]
        tag = state.commands % TAGS
        state.commands += 1
        return tag

    # sweep
    def sweep_start(self, channel, level, group, first, last, faults=None, frames=None,
                    keep_flags=False):
        # frames cuts an aborted sweep to the frames it issued; keep_flags leaves the
        # level's flags standing when the first descriptor is lost, as a partition
        # would that clears them only on a processed first frame
        faults = faults or {}
        state = self.channels[channel]
        last = max(first, last)
        base = self.offsets[(channel, group, level)]
        step = self.step & 15
        shifts = list(range(first, last + 1))
        if frames is not None:
            shifts = shifts[:frames]
        commands = []
        previous_offset = None
        for k, shift in enumerate(shifts):
            offset = sat8(base + (shift - 16) * step)
            tag = self.next_tag(channel)
            commands.append(command_word(tag, 0, level, shift, k == 0, shift == last, 0,
                                         offset, group))
            fault = faults.get(k)

            # an extra frame ahead of this one or behind it matches no descriptor and
            # pops nothing
            if fault in ('extra', 'trail'):
                self.frame_error(channel)
                fault = None

            # a lost descriptor leaves the queue when the next frame pops
            if fault in ('tag', 'lost'):
                assert shift != last, 'a lost final descriptor would never leave the queue'
                assert not (k == 0 and state.last_good == (level, shift)), \
                    'the next frame could follow a frame of the sweep before'
                self.frame_error(channel, 2 if fault == 'tag' else 1)
                if k == 0 and not keep_flags:
                    state.written[level] = [False] * SHIFTS
                state.last_good = None
                previous_offset = None
                continue

            if fault is not None:
                self.frame_error(channel)
            if k == 0:
                state.written[level] = [False] * SHIFTS
                state.last_good = None if fault else (level, shift)
            elif state.last_good == (level, shift - 1):
                if fault is None:
                    state.counts[level][shift] = self.flash[channel].flipped(
                        level, previous_offset, offset)
                    state.written[level][shift] = True
                    state.last_good = (level, shift)
                else:
                    state.last_good = None
            else:
                state.written[level][shift] = False
                state.last_good = None if fault is not None else (level, shift)
            previous_offset = offset
        return {'channel': channel, 'level': level, 'group': group, 'base': base,
                'step': step, 'commands': commands}

    def sweep_end(self, plan, aborted=False):
        channel = plan['channel']
        level = plan['level']
        key = (channel, plan['group'], level)
        state = self.channels[channel]
        found = False
        valley = 0
        if not aborted:
            found, valley = valley_search(state.counts[level], state.written[level])
        if found:
            self.offsets[key] = sat8(plan['base'] + (((2 * valley - 33) * plan['step']) >> 1))
            state.valley[level] = valley
        state.result = (level | (int(found) << 3) | (valley << 4)
                        | ((self.offsets[key] & 0xFF) << 16) | (1 << 31))
        self.status |= 1 << channel
        return state.result, found

    def sweep(self, channel, level, group, first, last, faults=None):
        plan = self.sweep_start(channel, level, group, first, last, faults)
        result, found = self.sweep_end(plan)
        return plan['commands'], result, found

    # soft read
    def table(self, channel, level, passes):
        state = self.channels[channel]
        soft_step = (self.step >> 8) & 3 or 1
        return build_table(state.counts[level], state.written[level], state.valley[level],
                           passes, soft_step, state.weight)

    def soft(self, channel, level, group, passes, faults=None):
        """Commands of a soft read and its repeats, as (word, repeat) pairs, and its table.

        faults holds one {pass: kind} for each attempt that meets a fault. A failed
        attempt issues every pass, which holds while no pass fails more than four
        passes before the last, so that u_retry has issued them all before it learns
        of the failure."""
        if isinstance(faults, dict) or faults is None:
            faults = [faults or {}]
        state = self.channels[channel]
        passes = passes or 1
        base = self.offsets[(channel, group, level)]
        step = self.step & 15
        soft_step = (self.step >> 8) & 3 or 1
        table = self.table(channel, level, passes)
        slot = state.slot
        state.slot ^= 1
        commands = []
        for attempt in range(REPEATS + 1):
            chosen = faults[attempt] if attempt < len(faults) else {}
            failed = False
            for k in range(passes):
                offset = sat8(base + (k - passes // 2) * soft_step * step)
                tag = self.next_tag(channel)
                commands.append((command_word(tag, 1, level, k, k == 0, k == passes - 1, slot,
                                              offset, group), attempt > 0))
                fault = chosen.get(k)
                if fault in ('extra', 'trail'):
                    self.frame_error(channel)
                    fault = None
                if fault is not None and not failed:
                    assert passes <= k + 5, 'u_retry could stop issuing passes at any time'
                if fault in ('tag', 'lost'):
                    assert k < passes - 1, 'a lost final pass would never leave the queue'
                    self.frame_error(channel, 2 if fault == 'tag' else 1)
                    failed = True
                elif failed:
                    self.frame_error(channel)
                elif fault is not None:
                    self.frame_error(channel)
                    failed = True
            state.last_good = None
            if not failed:
                break
        self.status |= 1 << channel
        return commands, table
