CODEWORDS = 1024
DIMENSIONS = 8
DISTANCE_MAX = 8 * 255 * 255
BEST_INIT = (1 << 30) - 1
QUEUE_LIMIT = 3


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def dimensions(word):
    return [signed_byte(word >> (8 * i)) for i in range(DIMENSIONS)]


def pack(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def target_from_register(lanes):
    """Target word from the eight 16-bit lanes of a vector register."""
    return pack([(lane >> 8) & 0xFF for lane in lanes])


def half_distance(target, codeword, half):
    t = dimensions(target)
    c = dimensions(codeword)
    return sum((c[i] - t[i]) ** 2 for i in range(4 * half, 4 * half + 4))


def distance(target, codeword):
    return half_distance(target, codeword, 0) + half_distance(target, codeword, 1)


def key(distance_value, index):
    return (distance_value << 10) | index


def search(target, codebook):
    """(distance, index) of the winner: least distance, then least index."""
    best = min(key(distance(target, word), i) for i, word in enumerate(codebook))
    return best >> 10, best & 0x3FF


def lane_rows(lanes, lane):
    return (CODEWORDS - lane + lanes - 1) // lanes


def full_search_cycles(lanes):
    return 2 * ((CODEWORDS + lanes - 1) // lanes)


class Lane:
    def __init__(self, lanes, lane):
        self.lanes = lanes
        self.lane = lane
        self.last_row = lane_rows(lanes, lane) - 1
        self.last_index = lane + self.last_row * lanes

        # address generator
        self.row = 0
        self.fresh = True
        self.issue_parity = 0
        self.issued = [False, False]

        # bank and its read register
        self.macro_out = None
        self.read_register = None

        # codeword queue
        self.fetch_q = False
        self.fetch_qq = False
        self.held_valid = False
        self.queue = []
        self.next_index = lane
        self.next_parity = 0

        # the two codewords in flight
        self.continuing = False
        self.compute_slot = None
        self.decide_slot = None
        self.half_valid = False
        self.half_second = False
        self.half_sum = 0

        # lane result
        self.retire = False
        self.candidate = False
        self.result_parity = 0
        self.result_key = 0


class SearchUnit:
    """Cycle model of the search unit with the start always offered.

    Searches start as soon as the unit accepts them. A result is taken on the
    cycle it appears unless result_hold cycles are asked for, in which case the
    result waits that many cycles first. With a gap, each search after the
    first is offered only from the gap-th cycle after the previous result was
    taken. Cycle numbers count from the first cycle in which the unit is
    offered a search.
    """

    def __init__(self, codebook, lanes=4, abort_enable=True, result_hold=0, trace=False):
        assert len(codebook) == CODEWORDS
        self.codebook = list(codebook)
        self.lanes = lanes
        self.abort_enable = abort_enable
        self.result_hold = result_hold
        self.trace = [] if trace else None
        self.lane = [Lane(lanes, l) for l in range(lanes)]
        self.active = [False, False]
        self.start_parity = 0
        self.result_parity = 0
        self.retired = [0, 0]
        self.target = [0, 0]
        self.search_number = [None, None]
        self.best = [BEST_INIT, BEST_INIT]
        self.result_valid = False
        self.result_wait = 0
        self.result = None
        self.cycle = 0

    def run(self, targets, limit=200000, gap=0):
        """Run the searches; return (distance, index, accept, result) for each."""
        pending = list(targets)
        number = 0
        accepted = {}
        done = []
        taken = 0
        while len(done) < len(targets):
            assert self.cycle < limit, "search unit hangs"
            offer = number < len(pending)
            if gap and number > 0:
                offer = offer and len(done) == number and self.cycle >= taken + gap
            accept_now, result_now = self.step(pending[number] if offer else None, number)
            if accept_now:
                accepted[number] = self.cycle
                number += 1
            if result_now is not None:
                distance_value, index, search_number, cycle = result_now
                done.append((distance_value, index, accepted[search_number], cycle))
                taken = cycle + self.result_hold
            self.cycle += 1
        return done

    def step(self, offered_target, number):
        sp = self.start_parity
        accept = offered_target is not None and not self.active[sp]
        load = [accept and sp == 0, accept and sp == 1]

        # results leaving the unit this cycle
        result_out = None
        result_ready = self.result_valid and self.result_wait == 0
        if self.result_valid and self.result_wait == self.result_hold:
            result_out = self.result + (self.cycle,)

        # lane fronts: queue head and fetch credit
        fronts = []
        for ln in self.lane:
            queue_count = len(ln.queue)
            head_valid = queue_count > 0 or ln.held_valid
            head = ln.queue[0] if queue_count else ln.read_register
            take = not ln.continuing and head_valid
            outstanding = queue_count + ln.held_valid + ln.fetch_q + ln.fetch_qq
            fetch_ready = outstanding < QUEUE_LIMIT or take
            issue = fetch_ready and self.active[ln.issue_parity] and not ln.issued[ln.issue_parity]
            fronts.append((head, take, issue))

        # decide step in every lane, against the best as it stands
        decisions = []
        for ln in self.lane:
            abort = False
            proceed = False
            if ln.half_valid and not ln.half_second:
                index, parity = ln.decide_slot[:2]
                partial_key = key(ln.half_sum, index)
                abort = self.abort_enable and partial_key > self.best[parity]
                proceed = not abort
                if self.trace is not None:
                    self.trace.append((self.cycle, self.search_number[parity], index,
                                       ln.half_sum, self.best[parity], abort))
            decisions.append((abort, proceed))

        # running best
        best_next = list(self.best)
        for p in (0, 1):
            if load[p]:
                best_next[p] = BEST_INIT
                continue
            for ln in self.lane:
                if ln.candidate and ln.result_parity == p:
                    best_next[p] = min(best_next[p], ln.result_key)
        retiring = [0, 0]
        for ln in self.lane:
            if ln.retire:
                retiring[ln.result_parity] += 1

        # result register
        rp = self.result_parity
        complete = self.active[rp] and self.retired[rp] == CODEWORDS
        result_load = complete and (not self.result_valid or result_ready)

        # registers of the lanes
        for ln, (head, take, issue), (abort, proceed) in zip(self.lane, fronts, decisions):
            self._clock_lane(ln, head, take, issue, abort, proceed, load)

        # registers of the unit
        if result_load:
            self.result = (self.best[rp] >> 10, self.best[rp] & 0x3FF, self.search_number[rp])
            self.result_valid = True
            self.result_wait = self.result_hold
            self.result_parity ^= 1
            self.active[rp] = False
        elif result_ready:
            self.result_valid = False
        elif self.result_valid:
            self.result_wait -= 1
        for p in (0, 1):
            self.retired[p] = 0 if load[p] else self.retired[p] + retiring[p]
            if load[p]:
                self.active[p] = True
                self.target[p] = offered_target
                self.search_number[p] = number
        self.best = best_next
        if accept:
            self.start_parity ^= 1
        return accept, result_out

    def _clock_lane(self, ln, head, take, issue, abort, proceed, load):
        lanes = self.lanes

        # compute step
        if ln.continuing:
            index, parity, upper, partial = ln.compute_slot
            operand_word = upper << 32
            half = 1
        elif take:
            index, parity, upper, partial = ln.next_index, ln.next_parity, head >> 32, 0
            operand_word = head
            half = 0
        compute_valid = ln.continuing or take
        half_sum = half_distance(self.target[parity], operand_word, half) if compute_valid else 0

        # decide step and lane result
        decide = ln.decide_slot
        retire = ln.half_valid and (ln.half_second or abort)
        candidate = ln.half_valid and ln.half_second
        if decide is not None:
            result_parity = decide[1]
            result_key = key(decide[3] + ln.half_sum, decide[0])
        else:
            result_parity, result_key = 0, 0

        # codeword queue and reads in flight
        arrival = ln.fetch_qq
        queue_count = len(ln.queue)
        held_taken = take and queue_count == 0
        held_push = ln.held_valid and not held_taken and arrival
        if take and queue_count:
            ln.queue.pop(0)
        if held_push:
            ln.queue.append(ln.read_register)
        assert len(ln.queue) <= QUEUE_LIMIT - 1
        ln.held_valid = arrival or (ln.held_valid and not held_taken)
        if ln.fetch_qq:
            ln.read_register = ln.macro_out
        if ln.fetch_q:
            ln.macro_out = self.codebook[ln.row * lanes + ln.lane]
        ln.fetch_qq = ln.fetch_q
        ln.fetch_q = issue

        # address generator
        for p in (0, 1):
            if load[p]:
                ln.issued[p] = False
        if issue:
            next_row = 0 if ln.fresh else ln.row + 1
            ln.row = next_row
            ln.fresh = next_row == ln.last_row
            if next_row == ln.last_row:
                ln.issued[ln.issue_parity] = True
                ln.issue_parity ^= 1

        # codeword order
        if take:
            if ln.next_index == ln.last_index:
                ln.next_index = ln.lane
                ln.next_parity ^= 1
            else:
                ln.next_index += lanes

        # the two codewords trade places
        compute_next = None
        if decide is not None:
            compute_next = (decide[0], decide[1], decide[2], ln.half_sum)
        ln.decide_slot = (index, parity, upper, partial) if compute_valid else None
        ln.compute_slot = compute_next
        ln.continuing = proceed
        ln.half_valid = compute_valid
        ln.half_second = half == 1 if compute_valid else False
        ln.half_sum = half_sum
        ln.retire = retire
        ln.candidate = candidate
        ln.result_parity = result_parity
        ln.result_key = result_key
