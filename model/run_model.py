"""Kutchel-TC run model"""

import bisect
from dataclasses import dataclass, field

from model import frames
from model import tc_model as tc

INF = 1 << 60

# Classification ends at most this many cycles after the flags word.
CLASS_TAIL = 3
# A fall of port_state may act this many cycles late.
STATE_LAG = 3
# port_state is registered at the pins, so a start word loaded at the edge
# that samples the first low cycle is on offer in the next cycle; a start
# word first offered later than that is an error.
OFFER_LAG = 1
# A staged frame counts as at risk if its tap's next frame starts this soon
# after the nominal end of its writing.
DRAIN_GUARD = 40
# Extra cycles allowed to a staged frame beyond the nominal write bus schedule.
DRAIN_SLACK = 64
# A received word of a frame at the head of its tap is offered to the write
# bus within this many cycles, as the request bound needs.
BUS_LATENCY = 8
# Cycles between a start word on the pins and the drop that it causes.
DROP_LAG = 2
# Uncontended bound from the correctionField word to the start word.
DUE_CYCLES = 8
# Copy engines of the design.
ENGINES = 4
# Cycles from a frame's abandoning start word to the abort word that closes a
# started copy of it, as for a fall of port_state.
ABANDON_LAG = 4
# Rounds of the prediction allowed for admission behind a tap to settle.
ADMIT_ROUNDS = 10

GBE_GAP = 4
UPLINK_GAPS = (1, 2, 1, 2, 2)


# stimulus

@dataclass
class RxFrame:
    ident: int
    port: int
    start: int
    data: bytes
    gaps: list
    error: bool = False
    ended: bool = True
    label: str = ""

    def __post_init__(self):
        self.words, self.end_be = frames.to_words(self.data,
                                                  junk=0x5A ^ (self.ident & 0xFF))
        if len(self.gaps) != len(self.words) - 1:
            raise ValueError("frame %d: %d gaps for %d words"
                             % (self.ident, len(self.gaps), len(self.words)))
        self.cycles = [self.start]
        for gap in self.gaps:
            if gap < 1:
                raise ValueError("frame %d: gap below one cycle" % self.ident)
            self.cycles.append(self.cycles[-1] + gap)

    @property
    def last(self):
        return self.cycles[-1]

    def word_cycle(self, byte_offset):
        return self.cycles[byte_offset // 4]


def line_gaps(port, count, phase=0):
    """Gaps of a frame sent at the port's line rate."""
    if tc.is_uplink(port):
        return [UPLINK_GAPS[(phase + index) % len(UPLINK_GAPS)]
                for index in range(count - 1)]
    return [GBE_GAP] * (count - 1)


def check_pacing(port, cycles):
    cycles = sorted(cycles)
    for first, second in zip(cycles, cycles[1:]):
        if second == first:
            raise ValueError("port %d: two words in cycle %d" % (port, first))
    if tc.is_uplink(port):
        for index, cycle in enumerate(cycles):
            if index + 5 < len(cycles) and cycles[index + 5] - cycle < 8:
                raise ValueError("port %d: six words in eight cycles at %d"
                                 % (port, cycle))
            if index + 2 < len(cycles) and cycles[index + 2] - cycle == 2:
                raise ValueError("port %d: three words in a row at %d"
                                 % (port, cycle))
    else:
        for first, second in zip(cycles, cycles[1:]):
            if second - first < GBE_GAP:
                raise ValueError("port %d: words %d and %d too close"
                                 % (port, first, second))


@dataclass
class Scenario:
    name: str
    end: int
    base: int = 0
    step: int = 8 << 16
    resets: list = field(default_factory=list)
    test_modes: list = field(default_factory=list)
    scan_shifts: list = field(default_factory=list)
    port_states: list = field(default_factory=list)
    ready: dict = field(default_factory=dict)
    frames: list = field(default_factory=list)
    irq_checks: list = field(default_factory=list)
    kats: list = field(default_factory=list)
    slack: int = 16
    engines: int = ENGINES
    quiet: bool = False
    quiet_at: int = 0
    notes: list = field(default_factory=list)
    next_ident: int = 1

    def reset(self, cycle, count):
        if count < 4:
            raise ValueError("rst_n must stay low for four cycles")
        self.resets.append((cycle, count))

    def test_mode(self, cycle, count):
        """test_mode high in cycles cycle to cycle + count - 1, which must lie
        in a reset after the synchronizer has cleared the logic and before
        rst_n rises, so that the pins see an ordinary reset."""
        if not any(low + 4 <= cycle and cycle + count <= low + length
                   for low, length in self.resets):
            raise ValueError("test_mode outside a reset")
        self.test_modes.append((cycle, count))

    def scan_shift(self, cycle, count):
        """scan_en high in cycles cycle to cycle + count - 1, inside a test
        mode window and ending five cycles before it, so that the flops of
        the reset synchronizer reload rst_n before test_mode falls."""
        if not any(first < cycle and cycle + count + 5 <= first + length
                   for first, length in self.test_modes):
            raise ValueError("scan_en outside test mode")
        self.scan_shifts.append((cycle, count))

    def set_ports(self, cycle, mask):
        self.port_states.append((cycle, mask & 0x3FF))

    def set_ready(self, port, cycle, pattern, length):
        self.ready.setdefault(port, []).append((cycle, pattern, length))

    def add(self, port, start, data, gaps=None, error=False, ended=True,
            label="", phase=0):
        ident = self.next_ident
        self.next_ident += 1
        data = data(ident) if callable(data) else data
        count = (len(data) + 3) // 4
        if gaps is None:
            gaps = line_gaps(port, count, phase)
        elif callable(gaps):
            gaps = gaps(count)
        frame = RxFrame(ident, port, start, data, list(gaps), error, ended,
                        label)
        self.frames.append(frame)
        return frame

    def port_free(self, port, spacing=None):
        """First cycle at which a new frame may start on the port."""
        if spacing is None:
            spacing = 24 if not tc.is_uplink(port) else 12
        ends = [frame.last for frame in self.frames if frame.port == port]
        return max(ends) + spacing if ends else 0

    def after(self, spacing):
        """First cycle at least spacing after the end of every frame so far."""
        ends = [frame.last for frame in self.frames]
        return max(ends) + spacing if ends else 0

    def time_at(self, cycle):
        return (self.base + cycle * self.step) & tc.CF_MASK

    def validate(self):
        for port in range(tc.PORTS):
            mine = sorted((frame for frame in self.frames if frame.port == port),
                          key=lambda frame: frame.start)
            for first, second in zip(mine, mine[1:]):
                if second.start <= first.last:
                    raise ValueError("%s: frames %d and %d overlap on port %d"
                                     % (self.name, first.ident, second.ident,
                                        port))
            check_pacing(port, [cycle for frame in mine
                                for cycle in frame.cycles])
        for frame in self.frames:
            if frame.last >= self.end:
                raise ValueError("%s: frame %d ends after the run"
                                 % (self.name, frame.ident))
            if len(frame.words) < 16 and frame.ended:
                raise ValueError("%s: frame %d is shorter than 16 words"
                                 % (self.name, frame.ident))


# expectations

@dataclass
class CopyPlan:
    port: int
    must: bool
    start_early: int
    end_early: int
    offer_early: int
    start_late: int
    end_late: int
    free_late: int
    class_early: int
    class_late: int
    exists: bool = False
    cut_at: int = INF
    params: list = field(default_factory=list)


@dataclass
class Expect:
    frame: RxFrame
    verdict: str = ""
    must: int = 0
    may: int = 0
    order: int = 0
    due: int = 0
    due_mask: int = 0
    due_count: int = 0
    image: bytes = b""
    end_be: int = 0xF
    cf_offset: int = 0
    trailer_offset: int = 0
    invert: bool = False
    t_in: int = 0
    copies: dict = field(default_factory=dict)
    event: object = None
    overlong: bool = False
    notes: list = field(default_factory=list)


class RunModel:
    """Expected outputs of one scenario, as far as the specification fixes them."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.engines = scenario.engines
        scenario.validate()
        self.horizon = scenario.end + 4000
        # Which frames wait behind their tap's earlier frame follows from
        # the write bus bounds, which follow from admission, so repeat the
        # whole prediction until both sets stay the same.
        self.shadowed = set()
        self.held = set()
        for _ in range(ADMIT_ROUNDS):
            self.predict()
            shadowed, held = self.tap_admission()
            if (shadowed, held) == (self.shadowed, self.held):
                break
            self.shadowed, self.held = shadowed, held
        else:
            raise ValueError("%s: admission behind a tap does not settle"
                             % scenario.name)
        if scenario.quiet:
            self.check_quiet()

    def predict(self):
        self.expect = {frame.ident: Expect(frame)
                       for frame in self.scenario.frames}
        self.status_events = []
        self.build_resets()
        self.build_port_states()
        self.build_configs()
        self.classify_all()
        self.admit_and_stage()
        self.plan_copies()
        self.rank()
        self.due_bounds()

    # ready patterns

    def ready(self, port, cycle):
        segments = sorted(self.scenario.ready.get(port, []))
        value = True
        for start, pattern, length in segments:
            if start <= cycle:
                value = bool(pattern >> ((cycle - start) % length) & 1)
        return value

    def walk(self, port, start, count):
        """Cycle of the count-th ready cycle of the port from start on."""
        if start >= INF:
            return INF
        cycle = start
        while cycle < self.horizon:
            if self.ready(port, cycle):
                count -= 1
                if count == 0:
                    return cycle
            cycle += 1
        return INF

    # resets

    def build_resets(self):
        self.reset_windows = []
        for cycle, count in sorted(self.scenario.resets):
            # in reset from the fourth low edge, out at the fourth high edge
            self.reset_windows.append((cycle, cycle + 3, cycle + count + 3))
        for low, inside, leave in self.reset_windows:
            self.status_events.append(("reset", inside, inside, 0x1F, True))

    def lost(self, frame):
        """True if the frame starts while the block is in reset or not seen."""
        for low, inside, leave in self.reset_windows:
            if low <= frame.start <= leave:
                return True
        return False

    def straddles(self, frame):
        """True if a reset begins while the frame is received."""
        return any(frame.start < low <= frame.last
                   for low, _, _ in self.reset_windows)

    def epoch(self, cycle):
        """Index of the last reset that began at or before cycle."""
        index = -1
        for number, (low, inside, leave) in enumerate(self.reset_windows):
            if low <= cycle:
                index = number
        return index

    def next_reset(self, cycle):
        for low, inside, leave in self.reset_windows:
            if low > cycle:
                return low
        return INF

    # port_state

    def build_port_states(self):
        changes = sorted(self.scenario.port_states)
        if not changes or changes[0][0] != 0:
            raise ValueError("port_state needs a value from cycle 0")
        self.state_changes = changes
        self.falls = {port: [] for port in range(tc.PORTS)}
        previous = changes[0][1]
        for cycle, mask in changes[1:]:
            for port in range(tc.PORTS):
                if previous >> port & 1 and not mask >> port & 1:
                    self.falls[port].append(cycle)
            previous = mask

    def state_at(self, cycle):
        value = 0
        for start, mask in self.state_changes:
            if start <= cycle:
                value = mask
        return value

    def state_range(self, first, last):
        """(bits high throughout, bits high at some cycle) over [first, last]."""
        always, ever = 0x3FF, 0
        for cycle in range(first, last + 1):
            value = self.state_at(cycle)
            always &= value
            ever |= value
        return always, ever

    # configuration

    def build_configs(self):
        self.config_events = []
        for frame in sorted(self.scenario.frames, key=lambda item: item.last):
            is_config, entries = tc.parse_config(frame.port, frame.data,
                                                 frame.error, frame.ended)
            if not is_config:
                continue
            expect = self.expect[frame.ident]
            if self.lost(frame) or self.straddles(frame):
                expect.verdict = "configuration frame lost in reset"
                continue
            if entries is None:
                expect.verdict = "configuration frame refused"
                continue
            expect.verdict = "configuration frame, %d entries" % len(entries)
            self.config_events.append((frame.last + 1, frame.last + 4,
                                       entries, frame.ident))
        # settle each change on the certain settings before it
        self.config_timeline = []
        for low, high, entries, ident in self.config_events:
            before = self.config_certain(low)
            fresh, clear = before.write(entries)
            for earlier_low, earlier_high, _, _ in self.config_timeline:
                if earlier_high >= low - 1:
                    raise ValueError("configuration frames %d too close" % ident)
            for reset_low, _, leave in self.reset_windows:
                if low <= leave and high >= reset_low:
                    raise ValueError("configuration frame %d meets a reset"
                                     % ident)
            self.config_timeline.append((low, high, fresh, ident))
            if clear:
                self.status_events.append(("clear", low, high, clear, True))

    def config_certain(self, cycle):
        """Settings in force once every change before cycle has landed."""
        current = tc.Config()
        events = [(low, high, config) for low, high, config, _ in
                  self.config_timeline]
        events += [(inside, inside, tc.Config())
                   for _, inside, _ in self.reset_windows]
        for low, high, config in sorted(events, key=lambda item: item[0]):
            if high < cycle:
                current = config
        return current

    def configs_between(self, first, last):
        """Every setting that may be in force at some cycle of [first, last]."""
        events = [(low, high, config) for low, high, config, _ in
                  self.config_timeline]
        events += [(inside, inside, tc.Config())
                   for _, inside, _ in self.reset_windows]
        events.sort(key=lambda item: item[0])
        current = tc.Config()
        found = []
        for low, high, config in events:
            if high < first:
                current = config
        found.append(current)
        for low, high, config in events:
            if high >= first and low <= last and config not in found:
                found.append(config)
        return found

    # classification

    def classify_all(self):
        self.events = []
        for frame in self.scenario.frames:
            expect = self.expect[frame.ident]
            if expect.verdict:
                continue
            if tc.parse_config(frame.port, frame.data, False)[0]:
                expect.verdict = "configuration frame"
                continue
            if self.lost(frame):
                expect.verdict = "lost in reset"
                continue
            transport, vlan, header, reason = tc.locate_header(frame.data)
            if transport is None:
                expect.verdict = "not event: " + reason
                continue
            if len(frame.data) < header + 8:
                expect.verdict = "abandoned before its flags word"
                continue
            data = frame.data if frame.ended \
                else tc.open_frame(frame.data, header)
            domain_cycle = frame.word_cycle(header + 4)
            flag_cycle = frame.word_cycle(header + 7)
            class_early = flag_cycle
            class_late = flag_cycle + CLASS_TAIL
            # settings: old with the flags word by the change, new with the
            # domain number after it
            verdicts = []
            for config in self.configs_between(domain_cycle, flag_cycle):
                verdict = tc.classify(data, config, True, frame.port)
                verdicts.append((verdict, config))
            kinds = {(verdict.event.domain if verdict.event else None,
                      verdict.reason) for verdict, _ in verdicts}
            if len(kinds) > 1:
                raise ValueError("%s: frame %d classified while settings change"
                                 % (self.scenario.name, frame.ident))
            verdict, config = verdicts[0]
            if verdict.event is None:
                expect.verdict = "not event: " + verdict.reason
                continue
            if not self.state_at(domain_cycle) >> frame.port & 1:
                expect.verdict = "not event: port state"
                continue
            event = verdict.event
            expect.event = event
            # a mask that a change of settings may or may not reach
            forward_may, forward_must = 0, 0x3FF
            for _, choice in verdicts:
                forward_may |= choice.forward_mask[event.domain]
                forward_must &= choice.forward_mask[event.domain]
            forward_may &= ~(1 << frame.port)
            forward_must &= ~(1 << frame.port)
            always, ever = self.state_range(class_early, class_late)
            certain = not self.straddles(frame)
            expect.verdict = "event %s%s %s %s domain %d" % (
                tc.TRANSPORT_NAMES[event.transport], " tagged" if event.vlan
                else "", "802.1AS" if event.profile_as else "1588",
                "Sync" if event.message_type == 0 else "Delay_Req",
                event.domain)
            expect.overlong = len(frame.words) > tc.FRAME_WORDS
            info = {
                "frame": frame, "event": event, "config": config,
                "class_early": class_early, "class_late": class_late,
                "domain_cycle": domain_cycle, "flag_cycle": flag_cycle,
                "mask_may": forward_may & ever,
                "mask_must": forward_must & always if certain else 0,
                "certain": certain, "epoch": self.epoch(frame.start),
            }
            words = min(len(frame.words), tc.FRAME_WORDS)
            info["words"] = words
            info["written_last"] = frame.cycles[words - 1]
            info["overflow"] = frame.cycles[tc.FRAME_WORDS] \
                if expect.overlong else INF
            if expect.overlong:
                self.status_events.append(("set", info["overflow"],
                                           info["overflow"] + 4,
                                           1 << tc.ST_FRAME_OVERLONG, certain))
            self.events.append(info)
        self.events.sort(key=lambda info: (info["class_early"],
                                           info["frame"].port))

    def before(self, first, second):
        """True if first is classified before second without doubt."""
        if first["epoch"] != second["epoch"]:
            return first["epoch"] < second["epoch"]
        if first["class_late"] < second["class_early"]:
            return True
        one, two = first["event"], second["event"]
        if (one.transport, one.vlan) != (two.transport, two.vlan):
            return False
        lower = first["frame"].port < second["frame"].port
        return ((first["domain_cycle"] < second["domain_cycle"] or
                 (first["domain_cycle"] == second["domain_cycle"] and lower))
                and (first["flag_cycle"] < second["flag_cycle"] or
                     (first["flag_cycle"] == second["flag_cycle"] and lower)))

    # admission and staging

    def admit_and_stage(self):
        for info in self.events:
            frame = info["frame"]
            blocked_may = blocked_must = False
            for other in self.events:
                if other is info or other["epoch"] != info["epoch"]:
                    continue
                if other["class_early"] > info["class_late"]:
                    continue
                if self.before(info, other):
                    continue
                other_last = other["frame"].last
                if other.get("admit_may", True) and \
                        other_last + 6 >= info["class_early"]:
                    blocked_may = True
                if other.get("admit_must") and self.before(other, info) and \
                        other_last >= info["class_late"]:
                    blocked_must = True
            ident = frame.ident
            info["admit_must"] = not blocked_may and info["mask_must"] != 0 \
                and ident not in self.shadowed and ident not in self.held
            info["admit_may"] = not blocked_must and ident not in self.held
        self.simulate_bus()
        self.event_frames = {info["frame"].ident: info for info in self.events}
        for info in self.events:
            frame = info["frame"]
            if info["admit_must"]:
                info["drain_late"] = info["written_last"] + 4
            else:
                info["drain_late"] = info["drain_nominal"] + DRAIN_SLACK \
                    + self.scenario.slack
            info["risk"] = False
            info["push"] = None
            info["overrun"] = None
            if info["admit_must"]:
                continue
            later = sorted((other for other in self.scenario.frames
                            if other.port == frame.port
                            and other.start > frame.start),
                           key=lambda other: other.start)
            if not later or \
                    later[0].start > info["drain_nominal"] + DRAIN_GUARD:
                continue
            meeting = later[:1] + [other for other in later[1:]
                                   if other.start <= info["drain_late"]]
            held = info["words"]
            waiting = None
            for other in meeting:
                # the start word of any frame drops this one while an event
                # frame waits behind it
                if waiting is not None:
                    info["risk"] = True
                    info["push"] = (waiting, other)
                    break
                # The words of the arriving frame overwrite this one where
                # they and the event frame waiting exceed the staging buffer.
                # An event frame that does so still waits for the next start
                # word if this one is not dropped first.
                if held + min(len(other.words), tc.FRAME_WORDS) > \
                        tc.FRAME_WORDS:
                    info["risk"] = True
                    if info["overrun"] is None:
                        info["overrun"] = other.cycles[
                            max(0, tc.FRAME_WORDS - held)]
                    if not (other.ended and other.ident in self.event_frames):
                        break
                if other.ended and other.ident in self.event_frames:
                    waiting = self.event_frames[other.ident]
                    held += waiting["words"]
            if info["risk"]:
                self.status_events.append(
                    ("set", later[0].start, info["drain_late"],
                     1 << tc.ST_FRAME_DROPPED, False))

    def tap_admission(self):
        """Frames classified while an earlier event frame of their own tap
        may still be written (shadowed, never surely admitted), and those
        classified while one surely is (held, never admitted)."""
        shadowed, held = set(), set()
        for info in self.events:
            frame = info["frame"]
            earlier = [other for other in self.events
                       if other["frame"].port == frame.port
                       and other["frame"].start < frame.start
                       and other["frame"].ended
                       and other["epoch"] == info["epoch"]]
            for other in earlier:
                if other["drain_late"] >= info["class_early"] - 1:
                    shadowed.add(frame.ident)
                if self.written_through(other, info, earlier):
                    held.add(frame.ident)
        return shadowed, held

    def written_through(self, info, later, between):
        """True if the staged frame info is surely still being written when
        the later frame of its tap is classified: it surely took a slot,
        nothing can drop it before then, and the bus cannot have written its
        last word."""
        if info["admit_may"] or not info["certain"] \
                or not info.get("slotted"):
            return False
        until = later["class_late"] + 1
        if self.next_reset(info["frame"].start) <= until:
            return False
        # an event frame waiting behind it lets the later start word drop it
        if any(other["frame"].start > info["frame"].start
               for other in between):
            return False
        if info["overrun"] is not None and info["overrun"] <= until:
            return False
        for other in self.events:
            push = other.get("push")
            if push is not None and push[0] is info \
                    and push[1].start <= until \
                    and info["words"] >= tc.FRAME_WORDS:
                return False
        return self.drain_early(info) > until

    def drain_early(self, info, count=None):
        """Earliest cycle in which the last word of a staged frame can be
        written. An older or admitted frame that heads its tap and surely
        took a slot goes ahead of it with every word received BUS_LATENCY
        cycles before, and the bus moves one word per cycle. So between any
        cycle and the last, the bus must write every word of either frame
        received from that cycle on, up to BUS_LATENCY before the last for
        the frames ahead. With count, the bound is for the frame's first
        count words, and the frames of its own tap are left out."""
        frame = info["frame"]
        ahead = [other for other in self.events
                 if other is not info and other["epoch"] == info["epoch"]
                 and other.get("on_bus") and self.heads(other)
                 and (other["admit_must"] or self.before(other, info))]
        own = sorted(frame.cycles[:info["words"] if count is None else count])
        if count is not None:
            ahead = [other for other in ahead
                     if other["frame"].port != frame.port]
        words = sorted((cycle, other["class_late"]) for other in ahead
                       for cycle in other["frame"].cycles[:other["words"]])
        last = frame.last if count is None else own[-1]
        while last < self.horizon:
            seen = last - BUS_LATENCY
            counted = [cycle for cycle, classified in words
                       if cycle <= seen and classified <= seen]
            starts = sorted(set(cycle for cycle in own + counted
                                if cycle <= last))
            if all(last - first + 1 >=
                   len(own) - bisect.bisect_left(own, first)
                   + len(counted) - bisect.bisect_left(counted, first)
                   for first in starts):
                return last
            last += 1
        return INF

    def heads(self, info):
        """True if no earlier event frame of the tap may still be written
        when the frame is classified."""
        frame = info["frame"]
        return not any(other["frame"].port == frame.port
                       and other["epoch"] == info["epoch"]
                       and other["frame"].start < frame.start
                       and other["drain_late"] >= info["class_early"]
                       for other in self.events)

    def staged_drop(self, info):
        """The start word that surely drops a staged frame, or None. The
        frame is dropped where an event frame of its tap waits behind it when
        the tap's next start word comes, and it cannot have been written by
        then."""
        if info["push"] is None or info["admit_may"] or not info["certain"] \
                or info["mask_must"] == 0:
            return None
        waiting, frame = info["push"]
        if waiting["admit_may"] or not waiting["certain"] \
                or waiting["epoch"] != info["epoch"]:
            return None
        if self.next_reset(info["frame"].start) <= frame.start + DROP_LAG:
            return None
        if frame.start + DROP_LAG >= self.drain_early(info):
            return None
        return frame

    def moved_drop(self, info):
        """The start word that surely drops a frame that moves up in its tap
        when the frame ahead of it is dropped, or None. The frame fills the
        staging buffer, so that the next start word lands on its first word,
        and that word cannot have been written by then."""
        if info["admit_may"] or not info["certain"] or info["mask_must"] == 0 \
                or info["words"] < tc.FRAME_WORDS:
            return None
        for other in self.events:
            if other.get("push") is None or other["push"][0] is not info:
                continue
            frame = self.staged_drop(other)
            if frame is None:
                continue
            if frame.start + DROP_LAG >= self.drain_early(info, 1):
                return None
            return frame
        return None

    def simulate_bus(self):
        """Nominal write bus, the later of two schedules for each frame."""
        for info in self.events:
            info["drain_nominal"] = info["written_last"] + 1
        rounds = self.bus_schedule(False)
        ordered = self.bus_schedule(True)
        for info in self.events:
            info["drain_nominal"] = max(info["drain_nominal"],
                                        rounds.get(id(info), 0),
                                        ordered.get(id(info), 0))

    def bus_schedule(self, by_class):
        """Last word cycle of each frame on a nominal write bus: the admitted
        frame first, then round robin by word, or with by_class the oldest
        classified frame, which writes its descriptor first. Each frame
        waits for the earlier frames of its tap."""
        pending = {}
        finish = {}
        for info in self.events:
            if info["mask_may"] == 0:
                continue
            frame = info["frame"]
            ready = [max(cycle + 1, info["class_early"] + 2)
                     for cycle in frame.cycles[:info["words"]]]
            if by_class:
                ready = [info["class_early"] + 2] * 4 + ready
            pending[id(info)] = {"info": info, "ready": ready, "next": 0}
        if not pending:
            return finish
        first = min(item["ready"][0] for item in pending.values())
        cycle = first
        pointer = 0
        while pending and cycle < self.horizon:
            available = [item for item in pending.values()
                         if item["ready"][item["next"]] <= cycle]
            # a tap writes its frames in turn
            available = [item for item in available
                         if not any(other["info"]["frame"].port
                                    == item["info"]["frame"].port
                                    and other["info"]["frame"].start
                                    < item["info"]["frame"].start
                                    for other in pending.values())]
            chosen = None
            admitted = [item for item in available if item["info"]["admit_may"]]
            if admitted:
                chosen = min(admitted,
                             key=lambda item: item["info"]["class_early"])
            elif available and by_class:
                chosen = min(available,
                             key=lambda item: (item["info"]["class_early"],
                                               item["info"]["frame"].port))
            elif available:
                available.sort(key=lambda item: (item["info"]["frame"].port
                                                 - pointer) % tc.PORTS)
                chosen = available[0]
                pointer = (chosen["info"]["frame"].port + 1) % tc.PORTS
            if chosen is not None:
                chosen["next"] += 1
                if chosen["next"] == len(chosen["ready"]):
                    finish[id(chosen["info"])] = cycle
                    del pending[id(chosen["info"])]
            cycle += 1
        return finish

    # copies

    def plan_copies(self):
        self.port_copies = {port: [] for port in range(tc.PORTS)}
        slack = self.scenario.slack
        self.engine_pool = [0] * self.engines
        epoch = None
        for position, info in enumerate(self.events):
            frame = info["frame"]
            expect = self.expect[frame.ident]
            event = info["event"]
            exists = info["certain"] and not info["risk"]
            if info["epoch"] != epoch:
                # reset frees every engine
                self.engine_pool = [0] * self.engines
                epoch = info["epoch"]
            if not frame.ended:
                # Copies of a frame that is not admitted start after its end
                # word, which an abandoned frame never has.
                if not info["admit_may"]:
                    expect.notes.append("abandoned before its end word, never "
                                        "admitted: no copy starts")
                    continue
                self.plan_abandoned(info)
                self.fill_image(info)
                continue
            drop = self.staged_drop(info)
            info["on_bus"] = False
            info["slotted"] = False
            drop_early = None
            if drop is not None:
                expect.notes.append("dropped at the start word of frame %d, "
                                    "with frame %d waiting: no copy"
                                    % (drop.ident,
                                       info["push"][0]["frame"].ident))
                drop_early = info["overrun"]
            else:
                drop = self.moved_drop(info)
                if drop is not None:
                    expect.notes.append("moved up and overwritten at its "
                                        "first word by frame %d: no copy"
                                        % drop.ident)
            if drop is not None and drop_early is None:
                drop_early = drop.start
            engine_late = self.engine_bounds(info)
            for port in range(tc.PORTS):
                if not info["mask_may"] >> port & 1:
                    continue
                must = exists and bool(info["mask_must"] >> port & 1)

                # slots
                held_may = 0
                for copy in self.port_copies[port]:
                    if copy.class_early <= info["class_late"] and \
                            copy.free_late >= info["class_early"] - 1:
                        held_may += 1
                for later in self.events[position + 1:]:
                    if later["class_early"] > info["class_late"]:
                        break
                    if later["epoch"] == info["epoch"] and \
                            later["mask_may"] >> port & 1 and \
                            not self.before(info, later):
                        held_may += 1
                held_must = sum(1 for copy in self.port_copies[port]
                                if copy.must and copy.end_early >= info["class_late"]
                                and copy.class_late < info["class_early"])
                if held_may >= tc.SLOTS:
                    if held_must >= tc.SLOTS:
                        self.status_events.append(
                            ("set", info["class_early"], info["class_late"],
                             1 << tc.ST_COPY_DROPPED, info["certain"]))
                        expect.notes.append("port %d: no slot" % port)
                        continue
                    must = False
                    self.status_events.append(
                        ("set", info["class_early"], info["class_late"],
                         1 << tc.ST_COPY_DROPPED, False))
                    expect.notes.append("port %d: slot in doubt" % port)
                slotted = held_may < tc.SLOTS and info["certain"] and \
                    bool(info["mask_must"] >> port & 1)
                if slotted:
                    info["slotted"] = True
                if slotted and exists and drop is None:
                    info["on_bus"] = True

                # A frame dropped from its staging buffer holds its slot until
                # the drop, and has no copy. The drop is certain where the
                # frame surely took a slot, and so the write bus.
                if drop is not None:
                    self.status_events.append(
                        ("set", min(drop.start, drop_early),
                         drop.start + DROP_LAG + 2,
                         1 << tc.ST_FRAME_DROPPED, slotted))
                    self.port_copies[port].append(CopyPlan(
                        port, False, INF, INF, INF, INF, INF,
                        drop.start + DROP_LAG + 4, info["class_early"],
                        info["class_late"]))
                    continue

                # timing
                to_uplink = tc.is_uplink(port) and not tc.is_uplink(frame.port)
                cut_may = info["admit_may"] and not to_uplink
                words = info["words"]
                chain_early = 0
                for copy in self.port_copies[port]:
                    if copy.exists and copy.class_late < info["class_early"]:
                        chain_early = max(chain_early,
                                          min(copy.end_early + 1, copy.cut_at))
                for low, inside, leave in self.reset_windows:
                    if leave < info["class_early"]:
                        # the abort word after reset goes first
                        chain_early = max(chain_early,
                                          self.walk(port, leave + 1, 1) + 1)
                if cut_may:
                    start_early = info["class_early"] + 1
                else:
                    start_early = info["written_last"] + 1
                start_early = self.walk(port, max(start_early, chain_early), 1)
                end_early = max(self.walk(port, start_early, words),
                                info["written_last"] + 1)
                offer_early = self.walk(port, start_early, words - 1) + 1
                start_late = self.walk(port, max(self.late_base(info, port)[0],
                                                 engine_late[port]), 1)
                end_late = max(self.walk(port, start_late, words),
                               self.walk(port, info["written_last"] + slack, 1))
                free_late = end_late

                # over-long frames
                if expect.overlong:
                    overflow = info["overflow"]
                    if not cut_may or start_early >= overflow + 3:
                        expect.notes.append("port %d: discarded, over-long"
                                            % port)
                        continue
                    if start_late > overflow - 3:
                        must = False
                        expect.notes.append("port %d: over-long, start in doubt"
                                            % port)
                    free_late = min(free_late, max(overflow + 8, end_late))

                # port_state falls
                copy_exists = must
                cut_at = INF
                dropped = False
                for fall in self.falls[port]:
                    if fall <= info["class_early"] or fall > end_late + 1:
                        continue
                    if start_early >= fall + STATE_LAG:
                        self.status_events.append(
                            ("set", fall, fall + STATE_LAG + 2,
                             1 << tc.ST_COPY_CUT, must))
                        expect.notes.append("port %d: discarded, port fell"
                                            % port)
                        dropped = True
                        break
                    certain_cut = must and offer_early >= fall + 2
                    cut_at = fall
                    self.status_events.append(
                        ("set", fall, fall + STATE_LAG + 2,
                         1 << tc.ST_COPY_CUT, certain_cut))
                    must = False
                    expect.notes.append("port %d: port fell, copy in doubt"
                                        % port)
                    if free_late >= INF:
                        free_late = fall + STATE_LAG + 2
                    free_late = min(free_late, max(fall + STATE_LAG + 2,
                                                   end_late))
                    break
                if dropped:
                    continue

                # resets
                reset = self.next_reset(info["class_early"])
                if reset < INF and end_late >= reset:
                    if start_early >= reset:
                        expect.notes.append("port %d: lost in reset" % port)
                        continue
                    must = False
                    cut_at = min(cut_at, reset)
                    expect.notes.append("port %d: reset, copy in doubt" % port)
                    free_late = min(free_late, reset + 3)

                copy = CopyPlan(port, must, start_early, end_early, offer_early,
                                start_late, end_late, free_late,
                                info["class_early"], info["class_late"],
                                copy_exists, cut_at)
                copy.params = self.copy_params(info, port, start_late)
                self.port_copies[port].append(copy)
                expect.copies[port] = copy
                expect.may |= 1 << port
                if must:
                    expect.must |= 1 << port
            self.fill_image(info)

    def plan_abandoned(self, info):
        """An admitted frame abandoned after its flags word: a copy that has
        started is closed by an abort word, the others are discarded, and
        every slot and engine is free again soon after the abandoning start
        word."""
        frame = info["frame"]
        expect = self.expect[frame.ident]
        later = [other.start for other in self.scenario.frames
                 if other.port == frame.port and other.start > frame.start]
        if not later:
            raise ValueError("%s: frame %d is never abandoned"
                             % (self.scenario.name, frame.ident))
        abandon = min(later)
        expect.notes.append("abandoned at cycle %d after its flags word: "
                            "copies may start and be cut" % abandon)
        ports = [port for port in range(tc.PORTS)
                 if info["mask_may"] >> port & 1]
        release = 0
        for port in ports:
            chain_early = 0
            for copy in self.port_copies[port]:
                if copy.exists and copy.class_late < info["class_early"]:
                    chain_early = max(chain_early,
                                      min(copy.end_early + 1, copy.cut_at))
            start_early = self.walk(port, max(info["class_early"] + 1,
                                              chain_early), 1)
            free_late = self.walk(port, abandon + ABANDON_LAG, 1) \
                + self.scenario.slack // 4
            release = max(release, free_late)
            copy = CopyPlan(port, False, start_early, INF, INF, free_late,
                            free_late, free_late, info["class_early"],
                            info["class_late"], False, abandon)
            copy.params = self.copy_params(info, port, free_late)
            self.port_copies[port].append(copy)
            expect.copies[port] = copy
            expect.may |= 1 << port
        pool = sorted(self.engine_pool)
        for index in range(min(len(ports), self.engines)):
            pool[index] = max(pool[index], release)
        self.engine_pool = pool

    def late_base(self, info, port):
        """Latest start of a copy with an engine free, and its engine time."""
        frame = info["frame"]
        slack = self.scenario.slack
        to_uplink = tc.is_uplink(port) and not tc.is_uplink(frame.port)
        chain_late = 0
        for copy in self.port_copies[port]:
            if copy.class_early <= info["class_late"]:
                chain_late = max(chain_late, copy.free_late + 1)
        if info["admit_must"] and not to_uplink:
            # the request bound, which holds with an engine free
            ready_late = frame.word_cycle(info["event"].cf_offset + 7) \
                + DUE_CYCLES
        else:
            ready_late = info["drain_late"] + 2
        # The slack is paid once per frame; a port's queue only adds an
        # engine change per copy.
        base = max(ready_late + slack, chain_late + slack // 4)
        if base >= INF:
            return INF, INF
        end = max(self.walk(port, base, info["words"]),
                  info["written_last"] + slack)
        return base, end - base

    def engine_bounds(self, info):
        """Latest engine grant of each copy of a frame, engines taken by the
        oldest frame first."""
        ports = [port for port in range(tc.PORTS) if info["mask_may"] >> port & 1]
        if not ports:
            return {}
        handover = self.scenario.slack // 4
        bases = {port: self.late_base(info, port) for port in ports}
        order = sorted(ports, key=lambda port: bases[port][0])
        pool = sorted(self.engine_pool)
        first = min(len(order), self.engines)
        bounds = {}
        starts = []
        for index, port in enumerate(order):
            base, hold = bases[port]
            if index < self.engines:
                # any of the first copies may take the engine freed last
                start = max(base, pool[first - 1])
                bounds[port] = start
                starts.append(start)
            else:
                start = max(base, starts[index - self.engines]
                            + bases[order[index - self.engines]][1] + handover)
                starts.append(start)
        if len(order) > self.engines:
            # the design chooses which copies go first, so any copy may be
            # the last one granted
            for port in order:
                bounds[port] = max(bases[port][0], max(starts))
        for index, port in enumerate(order):
            release = starts[index] + bases[port][1] + handover
            slot = index % self.engines
            pool[slot] = max(pool[slot], release) if index >= self.engines \
                else release
        self.engine_pool = pool
        return bounds

    def copy_params(self, info, port, start_late):
        event = info["event"]
        frame = info["frame"]
        last = min(start_late, self.horizon)
        found = []
        for config in self.configs_between(info["class_early"], last):
            pair = (tc.copy_delay(config, event, frame.port, port),
                    config.rate_ratio[event.domain])
            if pair not in found:
                found.append(pair)
        if len(found) > 2:
            raise ValueError("%s: frame %d port %d meets more than two settings"
                             % (self.scenario.name, frame.ident, port))
        if len(found) == 1:
            found.append(found[0])
        return found

    def fill_image(self, info):
        frame = info["frame"]
        expect = self.expect[frame.ident]
        event = info["event"]
        data = frame.data if frame.ended \
            else tc.open_frame(frame.data, event.header)
        expect.image = tc.copy_image(data, event, expect.overlong)
        expect.end_be = 0xF if expect.overlong or not frame.ended \
            else frame.end_be
        expect.cf_offset = event.cf_offset
        expect.trailer_offset = event.trailer_offset
        expect.invert = frame.error or expect.overlong
        expect.t_in = self.scenario.time_at(frame.start) & tc.TIME_MASK

    # start words forbidden by a fall of port_state

    def fall_windows(self):
        """Cycles in which no start word may be offered on a port, because
        its port_state fell: only a start word already loaded when the first
        low cycle is sampled may be offered, and the next copy that may start
        on the port belongs to a frame that may be classified once the bit is
        high again."""
        windows = []
        for port in range(tc.PORTS):
            for fall in self.falls[port]:
                rise = next((cycle for cycle, mask in self.state_changes
                             if cycle > fall and mask >> port & 1), INF)
                last = min([info["class_early"] for info in self.events
                            if info["mask_may"] >> port & 1
                            and info["class_late"] >= rise]
                           + [self.next_reset(fall) - 1, self.scenario.end])
                first = fall + OFFER_LAG + 1
                if last >= first:
                    windows.append((port, first, last - first + 1))
        return windows

    # order

    def rank(self):
        group = 0
        members = []
        for info in self.events:
            if members and all(self.before(member, info) for member in members):
                group += 1
                members = []
            members.append(info)
            self.expect[info["frame"].ident].order = group

    # latency bound

    def due_bounds(self):
        for info in self.events:
            if not info["admit_must"] or self.expect[info["frame"].ident].overlong:
                continue
            frame = info["frame"]
            expect = self.expect[frame.ident]
            quiet = True
            for other in self.events:
                if other is info or other["epoch"] != info["epoch"]:
                    continue
                busy_from = other["frame"].start
                busy_to = max([other["drain_late"]] +
                              [copy.free_late for copy in
                               self.expect[other["frame"].ident].copies.values()])
                if busy_from <= info["class_late"] + DUE_CYCLES and \
                        busy_to >= frame.start:
                    quiet = False
            if not quiet:
                continue
            cf_cycle = frame.word_cycle(info["event"].cf_offset + 7)
            for port, copy in expect.copies.items():
                if not copy.must or (tc.is_uplink(port) and
                                     not tc.is_uplink(frame.port)):
                    continue
                expect.due_mask |= 1 << port
            if expect.due_mask:
                expect.due = cf_cycle + DUE_CYCLES
                # every engine is free, and each serves one copy in time
                expect.due_count = min(self.engines,
                                       bin(expect.due_mask).count("1"))

    def quiet_cycle(self):
        """Edge of the quiet check, which judges the frames that start before it."""
        return self.scenario.quiet_at or self.scenario.end - 2

    def check_quiet(self):
        """A quiet run may leave a copy out only where a status bit tells."""
        if len(self.reset_windows) > 1 or len(self.state_changes) > 1:
            raise ValueError("quiet run with resets or port_state changes")
        for expect in self.expect.values():
            if expect.frame.start >= self.quiet_cycle():
                continue
            if expect.overlong:
                raise ValueError("quiet run with an over-long frame")
            for note in expect.notes:
                if "slot" not in note:
                    raise ValueError("quiet run: frame %d: %s"
                                     % (expect.frame.ident, note))
        if any(kind == "clear" for kind, *_ in self.status_events):
            raise ValueError("quiet run with a status clear")

    # interrupt

    def irq_at(self, cycle):
        """Expected irq at an edge, or None where it is not fixed."""
        state = [{0} for _ in range(tc.STATUS_W)]
        events = sorted(self.status_events, key=lambda item: item[1])
        for kind, low, high, bits, certain in events:
            if low > cycle:
                continue
            near = high + 2 >= cycle
            for bit in range(len(state)):
                if not bits >> bit & 1:
                    continue
                if kind == "reset":
                    state[bit] = {0, 1} if near else {0}
                elif kind == "clear":
                    state[bit] = state[bit] | {0} if near else {0}
                elif certain and not near:
                    state[bit] = {1}
                else:
                    state[bit] = state[bit] | {1}
            # a clear whose window meets a set leaves the bit in doubt
        for kind, low, high, bits, certain in events:
            if kind != "clear" or low > cycle:
                continue
            for other in events:
                if other[0] == "set" and other[3] & bits and \
                        other[1] <= high + 1 and other[2] >= low - 1:
                    for bit in range(len(state)):
                        if (other[3] & bits) >> bit & 1:
                            state[bit] = state[bit] | {0, 1}
        if any(value == {1} for value in state):
            return 1
        if all(value == {0} for value in state):
            return 0
        return None

    # known answers

    def known_answer(self, ident, residence_time, ratio):
        expect = self.expect[ident]
        value = tc.correction(residence_time, ratio)
        copy = tc.patch(expect.image, expect.cf_offset, expect.trailer_offset,
                        value, expect.invert)
        return frames.to_words(copy, junk=0)[0]
