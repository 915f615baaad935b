"""Reference model of the tile protocol: command queue, hazard rules and slot counters.

The model has no clock. The caller reports events in the order the design sees
them (accept, start, lane done, reads returned, B responses) and asks which
rule holds the head of a queue. Saves and reloads queue apart, each in arrival
order.
"""

from collections import deque

SAVE = 0
RELOAD = 1
LANES = 4
COUNT_MAX = 4095
STREAM_SAVES = 4

ERROR_BITS = {
    "retire_zero": 0,
    "issue_max": 1,
    "issue_held": 2,
    "axi_write": 3,
    "axi_read": 4,
    "slot_range": 5,
}


class Command:

    def __init__(self, op, slot, entry, address):
        self.op = op
        self.slot = slot
        self.entry = entry
        self.address = address
        self.started = False
        self.lanes_done = set()
        self.reads_returned = False
        self.ended = False
        self.error = False
        self.ahead = []
        self.ordered = False

    def lane_pending(self, lane):
        return self.started and not self.ended and lane not in self.lanes_done

    def all_lanes_done(self):
        return len(self.lanes_done) == LANES

    def __repr__(self):
        return "%s(slot=%d, entry=%d, address=%#x)" % (
            "save" if self.op == SAVE else "reload", self.slot, self.entry, self.address)


class TileProtocol:

    def __init__(self, slots=64, queue_depth=8, lane_limit=2):
        self.slots = slots
        self.queue_depth = queue_depth
        self.lane_limit = lane_limit
        self.counts = [0] * slots
        self.errors = set()
        self.queues = {SAVE: deque(), RELOAD: deque()}
        self.in_flight = []
        self.done = []
        self.stream_ready = True
        self.arrivals = 0

    @property
    def queue(self):
        """Queued commands in arrival order."""
        return sorted(self.queues[SAVE] + self.queues[RELOAD], key=lambda c: c.arrival)

    # slot state

    def save_pending(self, slot):
        return any(c.op == SAVE and c.slot == slot for c in self.queue + self.in_flight)

    def reload_held(self, slot):
        return any(c.op == RELOAD and c.slot == slot for c in self.queue + self.in_flight)

    def error_word(self):
        return sum(1 << ERROR_BITS[name] for name in self.errors)

    # interlock events of one cycle

    def events(self, issue=None, retire=None):
        if issue is not None and issue >= self.slots:
            self.errors.add("slot_range")
            issue = None
        if retire is not None and retire >= self.slots:
            self.errors.add("slot_range")
            retire = None
        if issue is not None and (self.save_pending(issue) or self.reload_held(issue)):
            self.errors.add("issue_held")
        if issue is not None and issue == retire:
            return
        if issue is not None:
            if self.counts[issue] == COUNT_MAX:
                self.errors.add("issue_max")
            else:
                self.counts[issue] += 1
        if retire is not None:
            if self.counts[retire] == 0:
                self.errors.add("retire_zero")
            else:
                self.counts[retire] -= 1

    # commands

    def accept(self, op, slot, entry, address):
        if len(self.queue) == self.queue_depth:
            return None
        command = Command(op, slot, entry, address)
        command.arrival = self.arrivals
        self.arrivals += 1
        command.ahead = list(self.queues[1 - op])
        command.ordered = any(c.slot == slot or c.entry == entry or c.address == address for c in command.ahead)
        self.queues[op].append(command)
        return command

    def _first(self, command):
        return not any(c in self.queues[1 - command.op] for c in command.ahead)

    def blockers(self, op=None):
        """Rules that hold the head of a queue now, empty when it may start.

        Without an op, the head that arrived first. A head that is not first
        may start ahead of the other queue's head when rule H6 alone holds
        that one and the commands it passes name none of its slot, entry and
        address ("order" otherwise).
        """
        if op is None:
            if not self.queue:
                return ["empty"]
            op = self.queue[0].op
        if not self.queues[op]:
            return ["empty"]
        head = self.queues[op][0]
        rules = []
        if not self._first(head):
            if head.ordered or self._rules(self.queues[1 - op][0]) != ["H6"]:
                rules.append("order")
        return rules + self._rules(head)

    def _rules(self, head):
        if head.slot >= self.slots:
            return []
        rules = []
        earlier = [c for c in self.in_flight if not c.ended]
        if head.op == SAVE:
            if self.counts[head.slot] != 0:
                rules.append("count")
            if any(c.op == RELOAD and c.entry == head.entry and not c.all_lanes_done() for c in earlier):
                rules.append("H1")
            if any(c.op == RELOAD and c.address == head.address and not c.reads_returned for c in earlier):
                rules.append("H2")
            if any(c.op == SAVE and c.address == head.address for c in earlier):
                rules.append("H3")
        else:
            if any(c.op == SAVE and c.address == head.address for c in earlier):
                rules.append("H4")
            if any(c.op == SAVE and c.entry == head.entry and not c.all_lanes_done() for c in earlier):
                rules.append("H5")
        busy = max(sum(1 for c in earlier if c.op == head.op and c.lane_pending(lane)) for lane in range(LANES))
        stream_saves = sum(1 for c in earlier if c.op == SAVE)
        if busy >= self.lane_limit or not self.stream_ready or (head.op == SAVE and stream_saves >= STREAM_SAVES):
            rules.append("H6")
        return rules

    def start(self):
        """Starts a head that no rule holds, the reload first. Returns the command or None."""
        for op in (RELOAD, SAVE):
            if not self.blockers(op):
                break
        else:
            return None
        command = self.queues[op].popleft()
        if command.slot >= self.slots:
            self.errors.add("slot_range")
            command.error = True
            self._end(command)
            return command
        command.started = True
        self.in_flight.append(command)
        return command

    def lane_done(self, command, lane):
        assert command.started and lane not in command.lanes_done
        command.lanes_done.add(lane)
        self._release(command)

    def reads_done(self, command, error=False):
        assert command.op == RELOAD and command.started and not command.reads_returned
        command.reads_returned = True
        if error:
            self.errors.add("axi_read")
            command.error = True
        self._release(command)

    def writes_done(self, command, error=False):
        assert command.op == SAVE and command.started and command.all_lanes_done()
        if error:
            self.errors.add("axi_write")
            command.error = True
        self._end(command)

    def _release(self, command):
        if command.op == RELOAD and command.all_lanes_done() and command.reads_returned:
            self._end(command)

    def _end(self, command):
        command.ended = True
        if command in self.in_flight:
            self.in_flight.remove(command)
        self.done.append((command.op, command.slot, command.error))
