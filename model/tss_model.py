import collections
import dataclasses
import enum

ROW_BYTES = 32
BANKS = 4
ROWS = 1024
STAGING_BYTES = ROWS * ROW_BYTES
MAX_LENGTH = 8192
CMD_CREDITS = 4
QUEUES = 4
SLICES = 4
SWITCHED_SLICES = (2, 3)
ERROR_FLAG = 1 << 63

TYPE_DATA = 0x01
TYPE_POST = 0x02
TYPE_REGISTER = 0x03
QUEUE_ENABLE_ADDRESS = 0x00
QUEUE_ENABLE_RESET = 0x0


class ModelError(Exception):
    pass


class SlotState(enum.Enum):
    FREE = "free"
    POSTED = "posted"
    READY = "ready"
    RELEASED = "released"


@dataclasses.dataclass
class Slot:
    state: SlotState = SlotState.FREE
    count: int = 0
    sources: set = dataclasses.field(default_factory=set)
    failed: bool = False
    queue: int = 0
    home: int = 0
    base_row: int = 0
    length: int = 0
    word: int = 0
    error: bool = False
    freed_by_error: bool = False


@dataclasses.dataclass(frozen=True)
class Doorbell:
    queue: int
    slot: int
    data: int

    @property
    def error(self):
        return bool(self.data & ERROR_FLAG)


@dataclasses.dataclass(frozen=True)
class ReadoutBeat:
    slot: int
    data: tuple
    valid_bytes: int
    last: bool
    abort: bool = False


@dataclasses.dataclass
class Tile:
    slot: int
    data: list
    aborted: bool = False
    complete: bool = False


@dataclasses.dataclass
class Command:
    slot: int
    row: int
    length: int
    beat: int = 0

    @property
    def beats(self):
        return -(-self.length // ROW_BYTES)


@dataclasses.dataclass
class Port:
    mode: str = "idle"
    slot: int = 0
    address: int = 0
    length: int = 0
    beats_seen: int = 0
    updated: bool = False


# packet encoding

def _field(value, low, width):
    if value < 0 or value >= 1 << width:
        raise ModelError(f"value {value} does not fit {width} bits")
    return value << low


def _beat_bytes(value):
    return value.to_bytes(ROW_BYTES, "little")


def data_header(slot, address, length):
    return _beat_bytes(_field(TYPE_DATA, 0, 8) | _field(slot, 8, 8) |
                       _field(address, 16, 15) | _field(length, 32, 14))


def post_header(slot, queue, home, base_row, length, word):
    return _beat_bytes(_field(TYPE_POST, 0, 8) | _field(slot, 8, 8) |
                       _field(queue, 16, 2) | _field(home, 18, 2) |
                       _field(base_row, 20, 10) | _field(length, 32, 16) |
                       _field(word, 64, 64))


def register_header(address, data):
    return _beat_bytes(_field(TYPE_REGISTER, 0, 8) | _field(address, 8, 8) |
                       _field(data, 32, 32))


def payload_beats(data):
    beats = []
    for start in range(0, len(data), ROW_BYTES):
        chunk = bytes(data[start:start + ROW_BYTES])
        beats.append(chunk + bytes(ROW_BYTES - len(chunk)))
    return beats


class TssModel:

    def __init__(self, slots=128):
        if not 64 <= slots <= 192:
            raise ModelError("SLOTS must lie between 64 and 192")
        self.slot_count = slots
        self.staging = [[None] * STAGING_BYTES for _ in range(SLICES)]
        self.reset()

    def reset(self):
        self.slots = [Slot() for _ in range(self.slot_count)]
        self.queues = [collections.deque() for _ in range(QUEUES)]
        self.queue_enable = QUEUE_ENABLE_RESET
        self.last_pick = QUEUES - 1
        self.commands = [collections.deque() for _ in range(SLICES)]
        self.reading = [None] * SLICES
        self.ports = [Port() for _ in range(SLICES)]
        self.switched_down = False
        self.pending = collections.deque()
        self.doorbells = {q: [] for q in range(QUEUES)}
        self.doorbell_order = []
        self.tiles = {s: [] for s in range(SLICES)}
        self.dropped = []

    # transport engine side

    def post(self, slot, queue, home, base_row, length, word, settle=True):
        self.beat(0, post_header(slot, queue, home, base_row, length, word), True, settle)

    def register_write(self, address, data, settle=True):
        self.beat(0, register_header(address, data), True, settle)

    def fragment(self, slice_index, slot, address, data, length=None, settle=True):
        length = len(data) if length is None else length
        beats = [data_header(slot, address, length)] + payload_beats(data)
        for index, beat in enumerate(beats):
            self.beat(slice_index, beat, index == len(beats) - 1, settle=False)
        if settle:
            self.settle()

    def beat(self, port_index, data, last, settle=True):
        if len(data) != ROW_BYTES:
            raise ModelError("a beat carries 32 bytes")
        if port_index in SWITCHED_SLICES and self.switched_down:
            raise ModelError(f"frag{port_index}_ready is low while the slice is isolated or in reset")
        port = self.ports[port_index]

        if port.mode == "idle":
            self._header(port_index, port, data, last)
        elif port.mode == "payload":
            self._payload(port_index, port, data, last)
        elif last:
            port.mode = "idle"

        if settle:
            self.settle()

    def _header(self, port_index, port, data, last):
        value = int.from_bytes(data, "little")
        kind = value & 0xFF

        if kind == TYPE_DATA:
            port.slot = (value >> 8) & 0xFF
            port.address = (value >> 16) & 0x7FFF
            port.length = (value >> 32) & 0xFFFF
            if not 1 <= port.length <= MAX_LENGTH:
                raise ModelError("illegal fragment length")
            if port.address + port.length > STAGING_BYTES:
                raise ModelError("fragment wraps past byte 32767")
            port.beats_seen = 0
            port.updated = False
            port.mode = "payload"
            if last:
                self._end_fragment(port_index, port)
            return

        if port_index == 0 and kind == TYPE_POST:
            self.pending.append(("post", {
                "slot": (value >> 8) & 0xFF,
                "queue": (value >> 16) & 0x3,
                "home": (value >> 18) & 0x3,
                "base_row": (value >> 20) & 0x3FF,
                "length": (value >> 32) & 0xFFFF,
                "word": (value >> 64) & 0xFFFF_FFFF_FFFF_FFFF,
                "doomed": False}))
        elif port_index == 0 and kind == TYPE_REGISTER:
            self.pending.append(("register", {
                "address": (value >> 8) & 0xFF,
                "data": (value >> 32) & 0xFFFF_FFFF}))
        port.mode = "idle" if last else "discard"

    def _payload(self, port_index, port, data, last):
        beats = -(-port.length // ROW_BYTES)
        if port.beats_seen < beats:
            start = port.beats_seen * ROW_BYTES
            count = min(ROW_BYTES, port.length - start)
            staging = self.staging[port_index]
            for index in range(count):
                staging[port.address + start + index] = data[index]
            port.beats_seen += 1
            if port.beats_seen == beats:
                self._send_update(port_index, port)
        if last:
            self._end_fragment(port_index, port)

    def _end_fragment(self, port_index, port):
        self._send_update(port_index, port)
        port.mode = "idle"

    def _send_update(self, port_index, port):
        if not port.updated:
            port.updated = True
            self.pending.append(("update", {"slice_index": port_index,
                                            "slot": port.slot,
                                            "count": port.length}))

    def settle(self):
        while self.pending:
            kind, fields = self.pending.popleft()
            if kind == "post":
                self._take_post(**fields)
            elif kind == "register":
                self._take_register(**fields)
            else:
                self._take_update(**fields)

    # scoreboard

    def _take_register(self, address, data):
        if address == QUEUE_ENABLE_ADDRESS:
            self.queue_enable = data & 0xF

    def _take_post(self, slot, queue, home, base_row, length, word, doomed):
        if slot >= self.slot_count:
            self.dropped.append(("post", slot, "slot at or above SLOTS"))
            return
        if not 1 <= length <= MAX_LENGTH:
            self.dropped.append(("post", slot, "illegal length"))
            return
        entry = self.slots[slot]
        if entry.state != SlotState.FREE:
            self.dropped.append(("post", slot, "slot not free"))
            return

        entry.queue = queue
        entry.home = home
        entry.base_row = base_row
        entry.length = length
        entry.word = word & ~ERROR_FLAG
        home_down = home in SWITCHED_SLICES and self.switched_down
        foreign = bool(entry.sources - {home})
        if doomed or entry.failed or home_down or foreign or entry.count > length:
            entry.state = SlotState.READY
            entry.error = True
            entry.count = 0
        elif entry.count == length:
            entry.state = SlotState.READY
            entry.error = False
        else:
            entry.state = SlotState.POSTED
            entry.error = False
        entry.failed = False
        entry.freed_by_error = False
        entry.sources = set()
        self.queues[queue].append(slot)

    def _take_update(self, slice_index, slot, count):
        if slot >= self.slot_count:
            self.dropped.append(("update", slot, "slot at or above SLOTS"))
            return
        entry = self.slots[slot]

        if entry.state == SlotState.FREE and entry.freed_by_error:
            self.dropped.append(("update", slot, "slot freed by an error doorbell"))
        elif entry.state == SlotState.FREE:
            entry.count += count
            entry.sources.add(slice_index)
        elif entry.state == SlotState.POSTED:
            entry.count += count
            if slice_index != entry.home or entry.count > entry.length:
                self._retire(entry)
            elif entry.count == entry.length:
                entry.state = SlotState.READY
        elif entry.state == SlotState.READY:
            if not entry.error:
                self._retire(entry)
        else:
            self.dropped.append(("update", slot, "slot released"))

    @staticmethod
    def _retire(entry):
        entry.state = SlotState.READY
        entry.error = True
        entry.count = 0

    def _free(self, slot):
        self.slots[slot] = Slot()

    # release

    def credits(self, slice_index):
        if slice_index in SWITCHED_SLICES and self.switched_down:
            return 0
        return CMD_CREDITS - len(self.commands[slice_index])

    def release(self, doorbell_ready=True):
        if not doorbell_ready:
            return None
        for step in range(1, QUEUES + 1):
            queue = (self.last_pick + step) % QUEUES
            if not self.queue_enable >> queue & 1 or not self.queues[queue]:
                continue
            slot = self.queues[queue][0]
            entry = self.slots[slot]
            if entry.state != SlotState.READY:
                continue
            if not entry.error and self.credits(entry.home) == 0:
                continue
            return self._release(queue, slot, entry)
        return None

    def _release(self, queue, slot, entry):
        self.queues[queue].popleft()
        self.last_pick = queue
        doorbell = Doorbell(queue, slot, entry.word | (ERROR_FLAG if entry.error else 0))
        self.doorbells[queue].append(doorbell)
        self.doorbell_order.append(doorbell)
        if entry.error:
            self._free(slot)
            self.slots[slot].freed_by_error = True
        else:
            entry.state = SlotState.RELEASED
            self.commands[entry.home].append(Command(slot, entry.base_row, entry.length))
        return doorbell

    def release_all(self):
        released = []
        while True:
            doorbell = self.release()
            if doorbell is None:
                return released
            released.append(doorbell)

    # read-out

    def read_out(self, slice_index, beats=None):
        if slice_index in SWITCHED_SLICES and self.switched_down:
            return []
        out = []
        while beats is None or len(out) < beats:
            command = self.reading[slice_index]
            if command is None:
                if not self.commands[slice_index]:
                    break
                command = self.commands[slice_index].popleft()
                self.reading[slice_index] = command
                self.tiles[slice_index].append(Tile(command.slot, []))
            out.append(self._read_row(slice_index, command))
        return out

    def _read_row(self, slice_index, command):
        row = command.row + command.beat
        if row >= ROWS:
            raise ModelError("tile runs past the last row")
        last = command.beat == command.beats - 1
        valid = command.length - ROW_BYTES * command.beat if last else ROW_BYTES
        start = row * ROW_BYTES
        data = tuple(self.staging[slice_index][start:start + ROW_BYTES])
        tile = self.tiles[slice_index][-1]
        tile.data.extend(data[:valid])
        command.beat += 1
        if last:
            tile.complete = True
            self.reading[slice_index] = None
            self._free(command.slot)
        return ReadoutBeat(command.slot, data, valid, last)

    # isolation and sw_rst_n of slices 2 and 3

    def isolate(self):
        if self.switched_down:
            return
        self.switched_down = True

        # fragments and posts still in flight
        doomed = set()
        for kind, fields in list(self.pending):
            if kind == "update" and fields["slice_index"] in SWITCHED_SLICES:
                doomed.add(fields["slot"])
                self.pending.remove((kind, fields))
            elif kind == "post" and fields["home"] in SWITCHED_SLICES:
                fields["doomed"] = True
        for slice_index in SWITCHED_SLICES:
            port = self.ports[slice_index]
            if port.mode == "payload" and not port.updated:
                doomed.add(port.slot)
            if port.mode != "idle":
                port.mode = "discard"
        for slot in doomed:
            if slot < self.slot_count:
                entry = self.slots[slot]
                if entry.state == SlotState.FREE and not entry.freed_by_error:
                    entry.failed = True

        for slot, entry in enumerate(self.slots):
            if entry.state == SlotState.FREE:
                if entry.sources & set(SWITCHED_SLICES):
                    entry.failed = True
            elif entry.home in SWITCHED_SLICES:
                if entry.state in (SlotState.POSTED, SlotState.READY):
                    self._retire(entry)
                elif entry.state == SlotState.RELEASED:
                    self._free(slot)

        for slice_index in SWITCHED_SLICES:
            command = self.reading[slice_index]
            if command is not None:
                self._abort(slice_index, command, started=True)
            for command in self.commands[slice_index]:
                self._abort(slice_index, command, started=False)
            self.commands[slice_index].clear()
            self.reading[slice_index] = None
            self.staging[slice_index] = [None] * STAGING_BYTES

    def _abort(self, slice_index, command, started):
        if not started:
            self.tiles[slice_index].append(Tile(command.slot, []))
        self.tiles[slice_index][-1].aborted = True
        self.tiles[slice_index][-1].complete = True

    def restore(self):
        self.switched_down = False

    # event list interface

    def run(self, events):
        for event in events:
            event = dict(event)
            operation = event.pop("op")
            getattr(self, operation)(**event)
        return self.results()

    def results(self):
        return {
            "doorbells": {q: [(d.slot, d.data) for d in self.doorbells[q]] for q in range(QUEUES)},
            "tiles": {s: [(t.slot, t.data, t.aborted) for t in self.tiles[s]] for s in range(SLICES)},
            "dropped": list(self.dropped),
        }


# staging bank access count

@dataclasses.dataclass
class BankLoad:
    cycles: int
    merge_reads: list
    writes: list
    readouts: list
    max_backlog: list

    def accesses(self, bank):
        return self.merge_reads[bank] + self.writes[bank] + self.readouts[bank]

    def rate(self, bank):
        return self.accesses(bank) / self.cycles


class BankAccessCounter:

    def __init__(self, register_copy=True, written_bit=True):
        self.register_copy = register_copy
        self.written_bit = written_bit

    def run(self, fragments, readout_rows=()):
        written = [False] * ROWS
        register_row = None
        readout = collections.deque(readout_rows)
        queues = [collections.deque() for _ in range(BANKS)]
        load = BankLoad(0, [0] * BANKS, [0] * BANKS, [0] * BANKS, [0] * BANKS)

        # one ingress beat per cycle, header beats included
        schedule = []
        for address, length in fragments:
            schedule.append(None)
            first_row = address // ROW_BYTES
            for beat in range(-(-length // ROW_BYTES)):
                low = address + beat * ROW_BYTES
                high = min(low + ROW_BYTES, address + length) - 1
                schedule.append((address, length, first_row, low, high))

        for step in schedule:
            requests = []
            if step is not None:
                address, length, first_row, low, high = step
                for row in range(low // ROW_BYTES, high // ROW_BYTES + 1):
                    row_start = row * ROW_BYTES
                    partial = row_start < address or row_start + ROW_BYTES > address + length
                    if partial and max(row_start, address) >= low:
                        in_register = self.register_copy and row == first_row and row == register_row
                        dead = self.written_bit and not written[row]
                        if not in_register and not dead:
                            requests.append(("read", row))
                    row_end = min(row_start + ROW_BYTES, address + length) - 1
                    if row_end <= high:
                        requests.append(("write", row))
                        written[row] = True
                        if partial:
                            register_row = row
            if readout:
                row = readout.popleft()
                requests.append(("readout", row))
                written[row] = False

            for kind, row in requests:
                bank = row % BANKS
                queues[bank].append(kind)
                if kind == "read":
                    load.merge_reads[bank] += 1
                elif kind == "write":
                    load.writes[bank] += 1
                else:
                    load.readouts[bank] += 1
            for bank in range(BANKS):
                load.max_backlog[bank] = max(load.max_backlog[bank], len(queues[bank]))
                if queues[bank]:
                    queues[bank].popleft()
            load.cycles += 1
        return load


# staging bank write queue, cycle by cycle

QUEUE_DEPTH = 3
ADMIT_LIMIT = QUEUE_DEPTH - 1
HEADER = "header"


def ingress_slots(state, flush, offered):
    """Rows that the pin register can hold in the next slot, from the stream's state.

    A row is (bank, partial). Only the first and last rows of a fragment and a
    flush row can be partial, so only they can merge or repeat the row before.
    """
    moves = []
    if flush is not None:
        moves.append(((flush, True), state, None))
        if offered and state == HEADER:
            moves += [((flush, True), (bank, True), None) for bank in range(BANKS)]
        return moves
    if not offered:
        return [(None, state, None)]
    if state == HEADER:
        return [(None, HEADER, None)] + [(None, (bank, True), None) for bank in range(BANKS)]
    bank, first = state
    following = (bank + 1) % BANKS
    return [((bank, first), (following, False), None),
            ((bank, True), HEADER, None),
            ((bank, first), HEADER, following)]


def bank_demand(slots):
    """The most rows that legal ingress puts into one bank in any run of slots."""
    level = {(state, flush): 0 for state in [HEADER] + [(bank, first) for bank in range(BANKS) for first in (False, True)]
             for flush in [None] + list(range(BANKS))}
    for _ in range(slots):
        following = {}
        for (state, flush), rows in level.items():
            for offered in (False, True):
                for row, next_state, next_flush in ingress_slots(state, flush, offered):
                    count = rows + (row is not None and row[0] == 0)
                    key = (next_state, next_flush)
                    following[key] = max(following.get(key, -1), count)
        level = following
    return max(level.values())


@dataclasses.dataclass(frozen=True)
class BankState:
    queue: tuple = ()
    phase: str = "idle"
    ahead: bool = False
    skip: bool = False
    entering: tuple = None
    rotating: tuple = None
    pin: tuple = None
    admitted: tuple = (True, True)
    stream: object = HEADER
    flush: int = None
    since_merge: int = 0
    recent: tuple = ()


class BankQueueSearch:
    """Every state of bank 0's write queue and admission that legal ingress can reach.

    The schedule is the slice's: a plain head is written, a merge is read, waits
    one gap slot and is written, and the gap slot writes a plain second entry. A
    beat admitted in one cycle reaches the pin register three cycles later and
    the queue five cycles later. merge_credit counts a merge read from a queue of
    one as leaving unless a merge enters behind it; any_entering drops that
    condition from the credit. A merge of bank 0 enters its queue at least
    merge_spacing cycles after the one before it. With rows_per_four, the pin
    register holds at most that many rows of bank 0 in any four cycles, and
    without repeats no row repeats the row queued to bank 0 before it.
    """

    def __init__(self, depth=QUEUE_DEPTH, limit=ADMIT_LIMIT, merge_credit=True, any_entering=False,
                 merges=True, merge_spacing=0, offered_always=False, rows_per_four=None, repeats=True):
        self.depth = depth
        self.limit = limit
        self.merge_credit = merge_credit
        self.any_entering = any_entering
        self.merges = merges
        self.merge_spacing = merge_spacing
        self.offered_always = offered_always
        self.rows_per_four = rows_per_four
        self.repeats = repeats

    @staticmethod
    def schedule(state):
        queue = state.queue
        head_merge = len(queue) > 0 and queue[0][0]
        second_merge = len(queue) > 1 and queue[1][0]
        same_row = len(queue) > 1 and queue[1][1]
        if state.phase == "write":
            return "write", 2 if state.skip else 1
        if state.phase == "gap":
            if state.ahead:
                return "write", 1
            if len(queue) > 1 and not second_merge and not same_row:
                return "write_second", 0
            return "readout", 0
        if queue and not head_merge and second_merge and not same_row:
            return "read_second", 0
        if queue and not head_merge:
            return "write", 1
        if queue:
            return "read_head", 0
        return "readout", 0

    def admit(self, state):
        action, retire = self.schedule(state)
        entering = state.entering is not None and state.entering[0] == 0
        coming = len(state.queue) + entering
        coming += (state.rotating is not None and state.rotating[0] == 0)
        coming += (state.pin is not None and state.pin[0] == 0)
        if state.phase == "write":
            leaving = 2 if state.skip else 1
        elif state.phase == "gap":
            leaving = 2 if state.ahead else 1
        else:
            leaving = int(action == "write")
            merge_entering = entering and state.entering[1] and not self.any_entering
            if self.merge_credit and action == "read_head" and len(state.queue) == 1 and not merge_entering:
                leaving = 1
        return coming - leaving <= self.limit

    def overflows(self, state):
        entering = state.entering is not None and state.entering[0] == 0
        return len(state.queue) + entering > self.depth

    def successors(self, state):
        action, retire = self.schedule(state)
        admit = self.admit(state)
        queue = state.queue
        if state.entering is not None and state.entering[0] == 0:
            queue = queue + (state.entering[1:],)
        queue = queue[retire:]
        if action in ("read_head", "read_second"):
            phase, ahead, skip = "gap", action == "read_second", state.skip
        elif state.phase == "gap":
            phase, ahead, skip = "write", state.ahead, action == "write_second"
        else:
            phase, ahead, skip = "idle", state.ahead, state.skip
        merge_allowed = self.merges and state.since_merge + 1 >= self.merge_spacing
        flags = [(False, False)]
        if state.rotating is not None and state.rotating[1]:
            flags = sorted({(merge, same) for merge in (False, merge_allowed) for same in (False, self.repeats)})
        offers = (True,) if self.offered_always else (False, True)
        result = []
        for merge, same in flags:
            entering = None if state.rotating is None else (state.rotating[0], merge, same)
            since_merge = 0 if merge and entering[0] == 0 else min(state.since_merge + 1, self.merge_spacing)
            for offered in offers:
                for row, stream, flush in ingress_slots(state.stream, state.flush, offered and state.admitted[1]):
                    recent = ()
                    if self.rows_per_four is not None:
                        window = state.recent + (row is not None and row[0] == 0,)
                        if sum(window) > self.rows_per_four:
                            continue
                        recent = window[-3:]
                    result.append((admit, BankState(queue, phase, ahead, skip, entering, state.pin, row,
                                                    (admit, state.admitted[0]), stream, flush, since_merge,
                                                    recent)))
        return result

    def run(self):
        """All reachable states and the first one that overflows its queue, if any."""
        start = BankState()
        seen = {start: None}
        todo = collections.deque([start])
        while todo:
            state = todo.popleft()
            if self.overflows(state):
                return seen, state
            for _, following in self.successors(state):
                if following not in seen:
                    seen[following] = state
                    todo.append(following)
        return seen, None
