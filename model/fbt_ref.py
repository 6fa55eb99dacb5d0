from collections import deque

FENCE_ENTRIES = 56
CPL_CREDITS = 8

MASK6 = 0x3F
MASK10 = 0x3FF
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


# RESET SYNCHRONIZER

class ResetSync:
    def __init__(self):
        self.stages = 0b11

    def edge(self, reset_n, test_mode):
        """Returns rst as the flops see it at this edge, then clocks the two stages."""
        # A low reset_n has already set both stages, because they reset asynchronously
        if not reset_n:
            self.stages = 0b11
        rst = self.stages >> 1
        if test_mode:
            rst = 0 if reset_n else 1
        if reset_n:
            self.stages = (self.stages << 1) & 0b10
        return rst


class Sync:
    def __init__(self, value):
        self.first = value
        self.q = value

    def edge(self, d):
        self.q = self.first
        self.first = d


# INGRESS

class Ingress:
    def __init__(self):
        self.reset()

    def reset(self):
        self.now = 0
        self.slots = [None] * 8          # slot 2l + k of lane l: (bank, word, epoch, op, amount, stamp)
        self.event_ready = [0, 0, 0, 0]
        self.requests = []               # (is_arrival, bits 19:0), head first
        self.request_ready = 0
        self.reserved_op_error = 0
        self.reserved_kind_error = 0

    def order(self):
        """Full slots as (slot, age, bank) and, per slot, the older full slots for its bank."""
        now = self.now
        full = [(i, (now - slot[5]) & MASK6, slot[0]) for i, slot in enumerate(self.slots) if slot]
        ahead = [0] * 8
        for i, age_i, bank_i in full:
            for j, age_j, bank_j in full:
                if bank_j == bank_i and (age_j > age_i or (age_j == age_i and j < i)):
                    ahead[i] += 1
        return full, ahead

    def report(self, full):
        if not full:
            return 0, 0
        oldest = max(full, key=lambda item: (item[1], -item[0]))
        return 1, self.slots[oldest[0]][5]

    def admit(self, full, ahead, queue_full):
        admitted = [0] * 8
        entering = [[None, None] for _ in range(8)]
        for i, _, bank in full:
            if ahead[i] == 0 or (ahead[i] == 1 and not queue_full[bank]):
                admitted[i] = 1
                entering[bank][ahead[i]] = self.slots[i]
        return admitted, [[slot for slot in pair if slot] for pair in entering]

    def update(self, rst, core_in_reset, evt_valid, evt_data, req_valid, req_data, admitted,
               request_taken):
        if rst:
            self.reset()
            return
        now = self.now

        # lane slots
        self.reserved_op_error = 0
        for lane in range(4):
            low = 2 * lane
            first_empty = self.slots[low] is None
            if admitted[low]:
                self.slots[low] = None
            if admitted[low + 1]:
                self.slots[low + 1] = None
            if evt_valid[lane] and self.event_ready[lane]:
                data = evt_data[lane]
                op = (data >> 11) & 3
                if op == 3:
                    self.reserved_op_error = 1
                else:
                    update = ((data >> 6) & 7, data & 0x3F, (data >> 9) & 3, op, (data >> 13) & MASK10, now)
                    self.slots[low if first_empty else low + 1] = update
            both_full = self.slots[low] is not None and self.slots[low + 1] is not None
            self.event_ready[lane] = 0 if core_in_reset or both_full else 1

        # request register
        if request_taken:
            self.requests.pop(0)
        self.reserved_kind_error = 0
        if req_valid and self.request_ready:
            if (req_data >> 31) & 1:
                self.reserved_kind_error = 1
            else:
                self.requests.append(((req_data >> 30) & 1, req_data & 0xFFFFF))
        self.request_ready = 0 if core_in_reset or len(self.requests) == 2 else 1

        self.now = (now + 1) & MASK6


# COUNTER BANK

class Bank:
    def __init__(self, eco=False):
        self.eco = eco                   # drained-flag rule of the ECO revision
        self.counters = [0] * 256        # counter of word w and epoch e at 4w + e
        self.queue = deque()
        self.no_issue_next = True        # no reset, loaded before its first use
        self.reset()

    def reset(self):
        self.queue.clear()
        self.sweep_busy = 1
        self.sweep_word = 0
        self.read_stage = None           # (word, epoch, delta, stamp, forward)
        self.result_stage = None         # (word, epoch, zero, stamp)
        self.overflow_error = 0
        self.flags = [(1 << 64) - 1] * 4  # per epoch, one bit per word
        self.cluster_flags = [0xF] * 4   # per epoch, one bit per local cluster, from the flags
        self.cluster_bits = [0xF] * 4    # registered cluster_flags
        self.oldest_stamp = 0

    def update(self, rst, entering, now):
        if rst:
            self.reset()
            return
        head = self.queue.popleft() if self.queue else None
        self.queue.extend(entering)

        # sweep
        if self.sweep_busy:
            base = 4 * self.sweep_word
            self.counters[base:base + 4] = [0, 0, 0, 0]
            if self.sweep_word == 63:
                self.sweep_busy = 0
            self.sweep_word += 1

        # cluster bits and oldest stamp
        self.cluster_bits = list(self.cluster_flags)
        if self.result_stage is not None:
            self.oldest_stamp = self.result_stage[3]
        elif self.read_stage is not None:
            self.oldest_stamp = self.read_stage[3]
        elif head is not None:
            self.oldest_stamp = head[5]
        else:
            self.oldest_stamp = now

        # flag
        if self.result_stage is not None:
            word, epoch, zero, _ = self.result_stage
            if self.eco:
                if self.read_stage is not None:
                    _, read_epoch, _, _, forward = self.read_stage
                    same_counter = forward and read_epoch == epoch
                else:
                    same_counter = head is not None
                issue_follows = not self.no_issue_next and same_counter
                zero = zero and not issue_follows
            if zero:
                self.flags[epoch] |= 1 << word
            else:
                self.flags[epoch] &= ~(1 << word)
            cluster = 1 << (word >> 4)
            if (self.flags[epoch] >> (word & 0x30)) & MASK16 == MASK16:
                self.cluster_flags[epoch] |= cluster
            else:
                self.cluster_flags[epoch] &= ~cluster

        # next update
        # Decided with the update in the read stage and used at its flag write. The next update is
        # the head taken at this edge, of which only the op is kept because the read stage's forward
        # bit and epoch test the rest at the flag write. With the queue empty it is the update
        # entering it (fields zero when none enters), compared in full. Left as it is while the read
        # stage is empty, since no flag write follows.
        if self.eco and self.read_stage is not None:
            read_word, read_epoch = self.read_stage[:2]
            if head is not None:
                self.no_issue_next = head[3] != 0
            else:
                if entering:
                    _, next_word, next_epoch, next_op, _, _ = entering[0]
                else:
                    next_word = next_epoch = next_op = 0
                self.no_issue_next = not (next_op == 0 and next_word == read_word and next_epoch == read_epoch)

        # loop
        # The counters array is the SRAM with the forwarded word already merged, because the
        # forwarding makes every update see all earlier updates of its bank.
        self.overflow_error = 0
        self.result_stage = None
        if self.read_stage is not None:
            word, epoch, delta, stamp, _ = self.read_stage
            old = self.counters[4 * word + epoch]
            new = (old + delta) & MASK16
            self.counters[4 * word + epoch] = new
            if not (old ^ delta) & 0x8000 and (old ^ new) & 0x8000:
                self.overflow_error = 1
            self.result_stage = (word, epoch, new == 0, stamp)

        # read
        previous = self.read_stage
        self.read_stage = None
        if head is not None:
            _, word, epoch, op, amount, stamp = head
            delta = (1, amount, MASK16)[op]
            forward = previous is not None and previous[0] == word
            self.read_stage = (word, epoch, delta, stamp, forward)


# REDUCTION

class Reduction:
    def __init__(self):
        self.lane_stamp = 0
        self.windows = [MASK32] * 4      # per epoch, one bit per cluster
        self.device = [1] * 4
        self.horizon = 0

    def update(self, now, banks, lanes_pending, lanes_oldest, scope_mask):
        # centre stage
        drained = [0, 0, 0, 0]
        for index, bank in enumerate(banks):
            for epoch in range(4):
                drained[epoch] |= bank.cluster_bits[epoch] << (4 * index)
        for epoch in range(4):
            window = drained[epoch] & drained[(epoch - 1) & 3]
            self.windows[epoch] = window
            self.device[epoch] = 1 if (window | ~scope_mask) & MASK32 == MASK32 else 0
        oldest = self.lane_stamp
        oldest_age = (now - oldest) & MASK6
        for bank in banks:
            age = (now - bank.oldest_stamp) & MASK6
            if age > oldest_age:
                oldest, oldest_age = bank.oldest_stamp, age
        self.horizon = oldest

        # lane report, registered beside the cluster bits of the banks
        self.lane_stamp = lanes_oldest if lanes_pending else now


# FENCE TABLE

class FenceTable:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [None] * FENCE_ENTRIES   # [bits 19:0, stamp, eligible, done]
        self.round = []                  # entries still to leave in the open round, lowest first
        self.second_fence_error = 0

    def ready(self):
        return None in self.entries

    def offered(self):
        """The open round, or every done entry when no round is open."""
        if self.round:
            return list(self.round)
        return [index for index, entry in enumerate(self.entries) if entry is not None and entry[3]]

    def offer(self):
        offered = self.offered()
        if offered:
            return offered[0], self.entries[offered[0]][0]
        return None, 0

    def update(self, rst, now, take, fence_data, reduction, leaving):
        if rst:
            self.reset()
            return
        entries = self.entries

        # round
        if leaving is not None:
            self.round = [index for index in self.offered() if index != leaving]

        # compare
        horizon_age = (now - reduction.horizon) & MASK6
        for entry in entries:
            if entry is None or entry[3]:
                continue
            if not entry[2] and ((now - entry[1]) & MASK6) > horizon_age:
                entry[2] = 1
            if entry[2]:
                bits = entry[0]
                epoch = (bits >> 9) & 3
                if (bits >> 11) & 1:
                    entry[3] = reduction.device[epoch]
                else:
                    entry[3] = (reduction.windows[epoch] >> ((bits >> 4) & 0x1F)) & 1

        # write
        self.second_fence_error = 0
        if take:
            source = fence_data & 0x1FF
            for entry in entries:
                if entry is not None and entry[0] & 0x1FF == source:
                    self.second_fence_error = 1
            entries[entries.index(None)] = [fence_data, (now - 1) & MASK6, 0, 0]

        if leaving is not None:
            entries[leaving] = None


# BARRIER

class Barrier:
    QUEUE_ENTRIES = 4

    def __init__(self):
        self.memory = [0] * 256          # size 9:0, count 19:10, generation 27:20
        self.reset()

    def reset(self):
        self.sweep_busy = 1
        self.sweep_word = 0
        self.stage_a = None              # (write flag, or None for an arrival; group; size)
        self.stage_b = None
        self.queue = deque()
        self.group_done = 0
        self.result_word = 0
        self.unconfigured_error = 0

    def arrive_ready(self, group_valid):
        if self.sweep_busy or group_valid:
            return 0
        held = len(self.queue)
        for stage in (self.stage_a, self.stage_b):
            if stage is not None and stage[0] is None:
                held += 1
        return 1 if held < self.QUEUE_ENTRIES else 0

    def release(self):
        if self.queue:
            return 1, self.queue[0]
        return 0, 0

    def update(self, rst, take_arrival, arrive_group, group_valid, group_write, group_index,
               group_size, release_taken):
        if rst:
            self.reset()
            return

        # sweep
        if self.sweep_busy:
            self.memory[self.sweep_word] = 0
            self.memory[128 + self.sweep_word] = 0
            if self.sweep_word == 127:
                self.sweep_busy = 0
            self.sweep_word += 1

        if release_taken:
            self.queue.popleft()

        # stage B
        self.group_done = 0
        self.unconfigured_error = 0
        if self.stage_b is not None:
            write, group, new_size = self.stage_b
            word = self.memory[group]
            size = word & MASK10
            count = (word >> 10) & MASK10
            generation = (word >> 20) & 0xFF
            if write is not None:
                if write:
                    word = (generation << 20) | new_size
                self.group_done = 1
            elif size == 0:
                self.unconfigured_error = 1
            elif (count + 1) & MASK10 == size:
                self.queue.append((generation << 8) | group)
                word = (((generation + 1) & 0xFF) << 20) | size
            else:
                word = (generation << 20) | (((count + 1) & MASK10) << 10) | size
            self.memory[group] = word
            self.result_word = word

        # stage A
        self.stage_b = self.stage_a
        if group_valid:
            self.stage_a = (group_write, group_index, group_size)
        elif take_arrival:
            self.stage_a = (None, arrive_group, 0)
        else:
            self.stage_a = None


# COMPLETION LANE

class CreditLane:
    def __init__(self):
        self.reset()

    def reset(self):
        self.port = 0
        self.credits = CPL_CREDITS
        self.valid = 0
        self.data = 0
        self.credit_error = 0

    def update(self, rst, credit_in, taken, send, message):
        if rst:
            self.reset()
            return
        self.port = credit_in
        self.credit_error = 0
        if taken and not send:
            if self.credits == CPL_CREDITS:
                self.credit_error = 1
            else:
                self.credits += 1
        elif send and not taken:
            self.credits -= 1
        self.valid = 1 if send else 0
        if send:
            self.data = message


# CORE REGISTERS

ADDRESS_ERROR = 1
ADDRESS_SCOPE_MASK = 2
ADDRESS_GROUP = 256


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.error = 0
        self.scope_mask = MASK32
        self.group_valid = 0

    def read_data(self, address, group_read_data):
        if address >= ADDRESS_GROUP:
            return group_read_data
        if address == ADDRESS_SCOPE_MASK:
            return self.scope_mask
        return self.error

    def update(self, rst, request, address, write, write_data, error_set):
        if rst:
            self.reset()
            return
        clear = 0
        if request and write and address == ADDRESS_ERROR:
            clear = write_data & 0x7F
        self.error = (self.error & ~clear) | error_set
        if request and write and address == ADDRESS_SCOPE_MASK:
            self.scope_mask = write_data
        self.group_valid = 1 if request and address >= ADDRESS_GROUP else 0


# CLOCK CROSSING

class Crossing:
    def __init__(self):
        # fabric half
        self.request = 0
        self.address = 0
        self.write = 0
        self.write_data = 0
        self.acknowledge_fabric = Sync(0)
        self.core_in_reset_fabric = Sync(1)

        # core half
        self.request_core = Sync(0)
        self.core_address = 0
        self.core_write = 0
        self.core_write_data = 0
        self.read_data = 0
        self.error = 0
        self.reset_core()

    def reset_core(self):
        self.armed = 0                   # request seen low since reset and since the last start
        self.busy = 0
        self.acknowledge = 0
        self.core_request = 0

    def fabric_status(self):
        acknowledge = self.acknowledge_fabric.q
        core_in_reset = self.core_in_reset_fabric.q
        return {
            'idle': not self.request and not acknowledge,
            'done': self.request and acknowledge,
            'abort': self.request and not acknowledge and core_in_reset,
            'busy': 1 if self.request or acknowledge else 0,
            'core_in_reset': core_in_reset,
        }

    def fabric_edge(self, hrst, start, status, address, write, write_data, acknowledge, core_in_reset):
        self.acknowledge_fabric.edge(acknowledge)
        self.core_in_reset_fabric.edge(core_in_reset)
        if start:
            self.address = address
            self.write = write
            self.write_data = write_data
        if hrst:
            self.request = 0
        elif start:
            self.request = 1
        elif status['done'] or status['abort']:
            self.request = 0

    def core_start(self, core_in_reset):
        request = self.request_core.q
        free = request and not self.busy and not self.acknowledge and not core_in_reset
        return free and self.armed, free and not self.armed

    def fabric_view(self):
        return self.request, self.address, self.write, self.write_data

    def core_view(self):
        return self.acknowledge, self.read_data, self.error

    def core_edge(self, rst, core_in_reset, start, stale, done, read_data, fabric):
        request, address, write, write_data = fabric
        seen = self.request_core.q
        self.request_core.edge(request)
        if start:
            self.core_address = address
            self.core_write = write
            self.core_write_data = write_data
        if rst:
            self.reset_core()
            return
        rises = (done and seen and not self.armed) or stale
        if rises:
            self.read_data = read_data
            self.error = 1 if stale else 0
        self.core_request = 1 if start else 0
        if core_in_reset:
            self.armed = 0
        elif not seen:
            self.armed = 1
        elif start:
            self.armed = 0
        if start:
            self.busy = 1
        elif done:
            self.busy = 0
        if rises:
            self.acknowledge = 1
        elif not seen:
            self.acknowledge = 0


# AHB SLAVE

READY, PENDING, ERROR_FIRST, CORE_LAUNCH, CORE_WAIT = range(5)


def ahb_decode(haddr, hsize):
    status = haddr >> 2 == 0
    core = haddr >> 2 in (1, 2) or haddr >> 10 == 1
    legal = hsize == 2 and haddr & 3 == 0 and (status or core)
    return legal, core


class AhbSlave:
    def __init__(self):
        self.state = READY
        self.hreadyout = 1
        self.hresp = 0
        self.hrdata = 0
        self.access_legal = 0
        self.access_core = 0
        self.access_write = 0
        self.access_address = 0

    def start(self, status):
        return self.state == CORE_LAUNCH and status['idle'] and not status['core_in_reset']

    def edge(self, hrst, port, status, core_read_data, core_error):
        state = self.state
        take = port['hsel'] and port['hready'] and (port['htrans'] >> 1) & 1
        legal, core = ahb_decode(port['haddr'], port['hsize'])
        if state == PENDING:
            legal, core, write = self.access_legal, self.access_core, self.access_write
        else:
            write = port['hwrite']
        serve = (state == READY and take) or state == PENDING
        access_write = self.access_write

        # address phase, registered even in reset
        if take and (hrst or state == READY):
            self.access_legal, self.access_core = ahb_decode(port['haddr'], port['hsize'])
            self.access_write = port['hwrite']
            self.access_address = (port['haddr'] >> 2) & 0x1FF

        # A transfer is held only at the release edges, at which hresetn is already high
        if hrst:
            self.hresp = 0
            self.hrdata = 0
            if port['hresetn'] and (take or state == PENDING):
                self.state = PENDING
                self.hreadyout = 0
            else:
                self.state = READY
                self.hreadyout = 1
            return

        if state in (READY, PENDING):
            self.hresp = 0
            if not serve:
                return
            if not legal or (core and status['core_in_reset']):
                self.state = ERROR_FIRST
                self.hreadyout = 0
                self.hresp = 1
            elif core:
                self.state = CORE_LAUNCH
                self.hreadyout = 0
            else:
                self.state = READY
                self.hreadyout = 1
                if not write:
                    self.hrdata = (status['busy'] << 1) | status['core_in_reset']
        elif state == ERROR_FIRST:
            self.state = READY
            self.hreadyout = 1
        elif state == CORE_LAUNCH:
            if status['core_in_reset']:
                self.state = ERROR_FIRST
                self.hresp = 1
            elif status['idle']:
                self.state = CORE_WAIT
        elif state == CORE_WAIT:
            if status['done'] and not core_error:
                self.state = READY
                self.hreadyout = 1
                if not access_write:
                    self.hrdata = core_read_data
            elif status['done'] or status['abort']:
                self.state = ERROR_FIRST
                self.hresp = 1


# SLICE

class Slice:
    def __init__(self, eco=False):
        self.core_reset = ResetSync()
        self.fabric_reset = ResetSync()
        self.core_in_reset = 1
        self.ingress = Ingress()
        self.banks = [Bank(eco) for _ in range(8)]
        self.reduction = Reduction()
        self.fences = FenceTable()
        self.barrier = Barrier()
        self.lanes = (CreditLane(), CreditLane())
        self.registers = Registers()
        self.crossing = Crossing()
        self.ahb = AhbSlave()

    def clk_outputs(self):
        lane0, lane1 = self.lanes
        return {
            'evt_ready': list(self.ingress.event_ready),
            'req_ready': self.ingress.request_ready,
            'cpl0_valid': lane0.valid,
            'cpl0_data': lane0.data,
            'cpl1_valid': lane1.valid,
            'cpl1_data': lane1.data,
        }

    def hclk_outputs(self):
        return {'hrdata': self.ahb.hrdata, 'hreadyout': self.ahb.hreadyout, 'hresp': self.ahb.hresp}

    def step_clk(self, port, fabric=None):
        """One rising edge of clk. Every value below is taken before the edge."""
        if fabric is None:
            fabric = self.crossing.fabric_view()
        rst = self.core_reset.edge(port['rst_n'], port.get('test_mode', 0))
        core_in_reset = self.core_in_reset
        ingress = self.ingress
        barrier = self.barrier
        fences = self.fences
        crossing = self.crossing
        registers = self.registers
        lane0, lane1 = self.lanes
        now = ingress.now

        # completion lanes
        taken0 = lane0.port and not core_in_reset
        taken1 = lane1.port and not core_in_reset
        offered, completion_data = fences.offer()
        send0 = offered is not None and (lane0.credits > 0 or taken0)
        release_valid, release_data = barrier.release()
        send1 = release_valid and (lane1.credits > 0 or taken1)

        # request head
        group_valid = registers.group_valid
        take_fence = take_arrival = 0
        fence_data = arrive_group = 0
        if ingress.requests:
            is_arrival, bits = ingress.requests[0]
            if is_arrival:
                arrive_group = (bits >> 12) & 0xFF
                take_arrival = barrier.arrive_ready(group_valid)
            else:
                fence_data = bits
                take_fence = fences.ready()

        # admission and lane report
        full, ahead = ingress.order()
        queue_full = [len(bank.queue) == 8 for bank in self.banks]
        admitted, entering = ingress.admit(full, ahead, queue_full)
        lanes_pending, lanes_oldest = ingress.report(full)

        # crossing, core half
        start, stale = crossing.core_start(core_in_reset)
        core_request = crossing.core_request
        address = crossing.core_address
        core_done = (core_request and address < ADDRESS_GROUP) or barrier.group_done
        read_data = registers.read_data(address, barrier.result_word)

        error_set = (ingress.reserved_op_error | ingress.reserved_kind_error << 1
                     | barrier.unconfigured_error << 3 | lane0.credit_error << 4
                     | lane1.credit_error << 5 | fences.second_fence_error << 6)
        if any(bank.overflow_error for bank in self.banks):
            error_set |= 1 << 2
        sweep_busy = barrier.sweep_busy or any(bank.sweep_busy for bank in self.banks)

        # EDGE
        fences.update(rst, now, take_fence, fence_data, self.reduction, offered if send0 else None)
        self.reduction.update(now, self.banks, lanes_pending, lanes_oldest, registers.scope_mask)
        for bank, queue_entries in zip(self.banks, entering):
            bank.update(rst, queue_entries, now)
        barrier.update(rst, take_arrival, arrive_group, group_valid, crossing.core_write,
                       address & 0xFF, crossing.core_write_data & MASK10, send1)
        lane0.update(rst, port['cpl0_credit'], taken0, send0, completion_data)
        lane1.update(rst, port['cpl1_credit'], taken1, send1, release_data)
        ingress.update(rst, core_in_reset, port['evt_valid'], port['evt_data'], port['req_valid'],
                       port['req_data'], admitted, take_fence or take_arrival)
        registers.update(rst, core_request, address, crossing.core_write, crossing.core_write_data,
                         error_set)
        crossing.core_edge(rst, core_in_reset, start, stale, core_done, read_data, fabric)
        self.core_in_reset = 1 if rst or sweep_busy else 0
        return self.clk_outputs()

    def core_view(self):
        return self.crossing.core_view() + (self.core_in_reset,)

    def step_hclk(self, port, core=None):
        """One rising edge of hclk. Every value below is taken before the edge."""
        if core is None:
            core = self.core_view()
        acknowledge, read_data, error, core_in_reset = core
        hrst = self.fabric_reset.edge(port['hresetn'], port.get('test_mode', 0))
        crossing = self.crossing
        ahb = self.ahb
        status = crossing.fabric_status()
        start = ahb.start(status)

        # EDGE
        crossing.fabric_edge(hrst, start, status, ahb.access_address, ahb.access_write, port['hwdata'],
                             acknowledge, core_in_reset)
        ahb.edge(hrst, port, status, read_data, error)
        return self.hclk_outputs()

    def step_both(self, clk_port, hclk_port):
        """Rising edges of clk and hclk in one time step, as in the RTL simulation, where the flops of
        both domains sample the values from before the step."""
        fabric = self.crossing.fabric_view()
        core = self.core_view()
        return self.step_clk(clk_port, fabric), self.step_hclk(hclk_port, core)
