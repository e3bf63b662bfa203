# Canceller reference model

from functools import lru_cache

FRAME = 38400
SLOTS = 20
PARTITIONS = 4
LOCAL_USERS = 8
USERS = 32
PROCESSES = 4
REGION_VALUES = 768
QUEUE_ENTRIES = 32
ON_TIME_LIMIT = 38000
RELEASE_START = 256

TOP_ID = 0x1C400001
PARTITION_ID = 0x1C400002
COUNTER_MAX = 65535

TAPS = (-9, 19, 12, -43, -14, 151, 256, 151, -14, -43, 12, 19, -9)
FILTER_DELAY = 6

SPREADING = {0: 64, 1: 128, 2: 256}
WORDS_FAILED = {64: 38, 128: 19, 256: 10}
WORDS_PASSED = {64: 10, 128: 5, 256: 3}
CHECK = 0xC5

STATUS_NONE = 0
STATUS_DONE = 1
STATUS_REFUSED = 2


class Ambiguous(Exception):
    """The interface leaves the outcome of this case open."""


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Long scrambling code

@lru_cache(maxsize=None)
def long_code(code):
    length = FRAME + 25
    x = [(code >> i) & 1 for i in range(24)] + [1]
    y = [1] * 25
    for i in range(length - 25):
        x.append(x[i + 3] ^ x[i])
        y.append(y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i])
    z1 = [x[k] ^ y[k] for k in range(FRAME)]
    z2 = [x[k + 4] ^ x[k + 7] ^ x[k + 18] ^ y[k + 4] ^ y[k + 6] ^ y[k + 17]
          for k in range(FRAME)]
    c1 = tuple(1 - 2 * bit for bit in z1)
    quadrature = tuple((1 - 2 * z2[k & ~1]) * (-1 if k & 1 else 1) for k in range(FRAME))
    return c1, quadrature


# OVSF code

@lru_cache(maxsize=None)
def ovsf_code(spreading, index):
    length = spreading.bit_length() - 1
    reversed_index = int(format(index, "0{}b".format(length))[::-1], 2)
    return tuple(-1 if bin(j & reversed_index).count("1") & 1 else 1 for j in range(spreading))


# Header fields

def header_fields(word):
    return {
        "check": (word >> 56) & 0xFF,
        "user": (word >> 51) & 0x1F,
        "process": (word >> 49) & 0x3,
        "metric": (word >> 41) & 0xFF,
        "crc_ok": (word >> 40) & 1,
        "new_data": (word >> 39) & 1,
        "sf": (word >> 37) & 0x3,
        "ovsf": (word >> 29) & 0xFF,
        "words": (word >> 23) & 0x3F,
        "frame": (word >> 19) & 0xF,
    }


def header_word(user, process, metric, crc_ok, new_data, sf, ovsf, words, frame, check=CHECK):
    return ((check & 0xFF) << 56 | (user & 0x1F) << 51 | (process & 3) << 49
            | (metric & 0xFF) << 41 | (crc_ok & 1) << 40 | (new_data & 1) << 39
            | (sf & 3) << 37 | (ovsf & 0xFF) << 29 | (words & 0x3F) << 23
            | (frame & 0xF) << 19)


def expected_words(spreading, crc_ok):
    return WORDS_PASSED[spreading] if crc_ok else WORDS_FAILED[spreading]


# Payload packing

def pack_soft(values):
    words = []
    for start in range(0, len(values), 16):
        word = 0
        for i, value in enumerate(values[start:start + 16]):
            word |= (value & 0xF) << (4 * i)
        words.append(word)
    return words


def pack_bits(bits):
    words = []
    for start in range(0, len(bits), 64):
        word = 0
        for i, bit in enumerate(bits[start:start + 64]):
            word |= (bit & 1) << i
        words.append(word)
    return words


def estimate_word(partition, slot, antenna, h_i, h_q):
    return ((partition & 3) << 30 | (slot & 0x1F) << 25 | (antenna & 1) << 24
            | (h_i & 0xFFF) << 12 | (h_q & 0xFFF))


class Job:
    __slots__ = ("process", "passed", "spreading", "ovsf", "words", "frame", "bits")

    def __init__(self, fields, spreading, frame, payload):
        self.process = fields["process"]
        self.passed = bool(fields["crc_ok"])
        self.spreading = spreading
        self.ovsf = ovsf_code(spreading, fields["ovsf"])
        self.words = fields["words"]
        self.frame = frame
        self.bits = None
        if self.passed:
            self.bits = [(payload[n >> 6] >> (n & 63)) & 1 for n in range(FRAME // spreading)]


class Partition:
    def __init__(self, index):
        self.index = index
        self.soft = [[None] * REGION_VALUES for _ in range(LOCAL_USERS * PROCESSES)]
        self.reset()

    def reset(self):
        self.code = [0] * LOCAL_USERS
        self.offset = [0] * LOCAL_USERS
        self.gain = [0] * LOCAL_USERS
        self.written = [(0, 0, 0)] * SLOTS
        self.working = [(0, 0, 0)] * SLOTS
        self.valid = [False] * SLOTS
        self.doubt = [False] * SLOTS
        self.estimate = [[(0, 0), (0, 0)] for _ in range(SLOTS)]
        self.late = 0
        self.queue_full = 0
        self.busy = 0
        self.bad_slot = 0
        self.jobs = [dict() for _ in range(LOCAL_USERS)]
        self.start_chip = 0
        self.start_frame = 0
        self.chip = 0
        self.first_chip = 0
        self.started = False
        self.early = []

    # User time

    def user_time(self, user, chip):
        global_chip = chip % FRAME
        offset = self.offset[user]
        user_chip = (global_chip - offset) % FRAME
        frame = chip // FRAME - (1 if global_chip < offset else 0)
        return frame, user_chip

    def occupied(self, user, frame, user_chip):
        total = 0
        for job_frame, job in self.jobs[user].items():
            if not job.passed:
                continue
            entries = 2 * job.words
            step = 32 * job.spreading
            if job_frame == frame + 1:
                total += entries
            elif job_frame == frame:
                total += entries - min(entries, max(0, user_chip - RELEASE_START) // step)
            elif job_frame == frame - 1 and user_chip < RELEASE_START:
                total += entries - min(entries, (FRAME - 1 - RELEASE_START) // step)
        return total

    # Job intake

    def begin(self, chip):
        """Check the jobs taken at the reset count before the first chip, which is chip."""
        for user, frame in self.early:
            if chip // FRAME != 0:
                raise Ambiguous("partition %d took a job before a stream that starts in frame %d"
                                % (self.index, chip // FRAME))
            if frame * FRAME + self.offset[user] < chip:
                raise Ambiguous("partition %d starts after the boundary of user %d's early job"
                                % (self.index, user))
        self.early = []

    def take_job(self, user, fields, payload):
        spreading = SPREADING[fields["sf"]]
        if not fields["crc_ok"]:
            self.combine(user, fields["process"], payload, fields["new_data"])

        frame, user_chip = self.user_time(user, self.chip)
        if ON_TIME_LIMIT <= user_chip <= ON_TIME_LIMIT + 1:
            raise Ambiguous("job header at user chip %d" % user_chip)
        on_time = (frame + 1) % 16 == fields["frame"] and user_chip < ON_TIME_LIMIT
        if not on_time:
            self.late = min(self.late + 1, COUNTER_MAX)
            return "late"

        target = frame + 1
        for stale in [f for f in self.jobs[user] if f < frame - 1]:
            del self.jobs[user][stale]
        if target in self.jobs[user]:
            if fields["crc_ok"] and QUEUE_ENTRIES - self.occupied(user, frame, user_chip) < 2 * fields["words"]:
                raise Ambiguous("passed job both busy and without queue space")
            self.busy = min(self.busy + 1, COUNTER_MAX)
            return "busy"
        if fields["crc_ok"]:
            free = QUEUE_ENTRIES - self.occupied(user, frame, user_chip)
            if free < 2 * fields["words"]:
                self.queue_full = min(self.queue_full + 1, COUNTER_MAX)
                return "queue_full"
        self.jobs[user][target] = Job(fields, spreading, target, payload)
        if not self.started:
            self.early.append((user, target))
        return "taken"

    def combine(self, user, process, payload, new_data):
        region = self.soft[user * PROCESSES + process]
        for w, word in enumerate(payload):
            for i in range(16):
                value = signed(word >> (4 * i), 4)
                index = 16 * w + i
                if new_data:
                    region[index] = value
                elif region[index] is not None:
                    region[index] = saturate(region[index] + value, -8, 7)

    # Estimates

    def apply_estimate(self, word):
        slot = (word >> 25) & 0x1F
        if slot >= SLOTS:
            self.bad_slot = min(self.bad_slot + 1, COUNTER_MAX)
            return
        antenna = (word >> 24) & 1
        self.estimate[slot][antenna] = (signed(word >> 12, 12), signed(word, 12))

    # Regeneration of one chip

    def regenerate(self, chip):
        self.chip = chip
        self.started = True
        for s in range(SLOTS):
            enable, user, delay = self.written[s]
            if self.user_time(user, chip)[1] != 0:
                continue
            old_enable, old_user, old_delay = self.working[s]
            if (old_user, old_delay) != (user, delay):
                self.valid[s] = False
                self.doubt[s] = False
            elif enable and not old_enable:
                self.doubt[s] = True
            self.working[s] = self.written[s]

        sums = [0, 0, 0, 0]
        for s in range(SLOTS):
            enable, user, delay = self.working[s]
            frame, user_chip = self.user_time(user, chip)
            k = (user_chip - delay) % FRAME
            if k == 0:
                self.valid[s] = True
                self.doubt[s] = False
            if not enable or not self.valid[s]:
                continue
            job = self.jobs[user].get(frame if user_chip >= delay else frame - 1)
            if job is None:
                continue

            spreading = job.spreading
            symbol = k // spreading
            if job.passed:
                amplitude = -8 if job.bits[symbol] else 8
            else:
                amplitude = self.soft[user * PROCESSES + job.process][symbol]
                if amplitude is None:
                    raise Ambiguous("slot %d of partition %d regenerates unwritten soft values" % (s, self.index))
            c1, quadrature = long_code(self.code[user])
            p = amplitude * job.ovsf[k % spreading] * c1[k]
            t_i = p * self.gain[user]
            t_q = t_i * quadrature[k]
            if self.doubt[s] and t_i:
                raise Ambiguous("slot %d of partition %d re-enabled before its restart" % (s, self.index))
            for antenna in (0, 1):
                h_i, h_q = self.estimate[s][antenna]
                sums[2 * antenna] += t_i * h_i - t_q * h_q
                sums[2 * antenna + 1] += t_i * h_q + t_q * h_i
        return tuple(saturate(v >> 10, -32768, 32767) for v in sums)

    # Ring registers

    def user_named(self, user):
        return any(e and u == user for e, u, _ in self.written + self.working)

    def read(self, address):
        if address == 0x00:
            return PARTITION_ID
        if address == 0x01:
            return SLOTS
        if address == 0x02:
            return self.start_frame << 16 | self.start_chip
        if address in (0x08, 0x09, 0x0A, 0x0B):
            return (self.late, self.queue_full, self.busy, self.bad_slot)[address - 0x08]
        if 0x10 <= address < 0x18:
            return self.code[address - 0x10]
        if 0x18 <= address < 0x20:
            return self.offset[address - 0x18]
        if 0x20 <= address < 0x28:
            return self.gain[address - 0x20]
        if 0x40 <= address < 0x40 + SLOTS:
            enable, user, delay = self.written[address - 0x40]
            return enable << 16 | user << 8 | delay
        return 0

    def write(self, address, data):
        if address == 0x02:
            if (data & 0xFFFF) <= FRAME - 1:
                self.start_chip = data & 0xFFFF
                self.start_frame = (data >> 16) & 0xF
        elif address == 0x08:
            self.late = 0
        elif address == 0x09:
            self.queue_full = 0
        elif address == 0x0A:
            self.busy = 0
        elif address == 0x0B:
            self.bad_slot = 0
        elif 0x10 <= address < 0x28:
            user = address & 7
            if self.user_named(user):
                raise Ambiguous("user %d of partition %d rewritten while a slot names it" % (user, self.index))
            if address < 0x18:
                self.code[user] = data & 0xFFFFFF
            elif address < 0x20:
                if (data & 0xFFFF) <= FRAME - 1:
                    self.offset[user] = data & 0xFFFF
            else:
                self.gain[user] = data & 0xFF
        elif 0x40 <= address < 0x40 + SLOTS:
            self.written[address - 0x40] = ((data >> 16) & 1, (data >> 8) & 7, data & 0xFF)


class Canceller:
    def __init__(self):
        self.partitions = [Partition(i) for i in range(PARTITIONS)]
        self.reset_core()

    def reset_core(self):
        self.threshold = 0
        self.align_delay = 1
        self.user = [0] * USERS
        self.counters = [0, 0, 0, 0]
        self.stale = [[True] * PROCESSES for _ in range(USERS)]
        for partition in self.partitions:
            partition.reset()
        self.start_chip = 0
        self.start_frame = 0
        self.first_chip = 0
        self.beat_count = 0
        self.chip_sum = []
        self.latest_chip = 0

    # Scheduler

    def count(self, index):
        self.counters[index] = min(self.counters[index] + 1, COUNTER_MAX)

    def message(self, words):
        """Judge one framed message and forward it. Returns the outcome."""
        fields = header_fields(words[0])
        payload = words[1:]
        spreading = SPREADING.get(fields["sf"])
        if fields["check"] != CHECK or spreading is None or fields["ovsf"] >= spreading:
            self.count(0)
            return "check"
        user = fields["user"]
        owner = self.user[user]
        if not owner & 0x20:
            self.count(1)
            return "unowned"
        stale = self.stale[user]
        process = fields["process"]
        if fields["words"] != expected_words(spreading, fields["crc_ok"]):
            self.count(2)
            if fields["new_data"]:
                stale[process] = True
            return "length"
        if fields["metric"] < self.threshold:
            self.count(3)
            if fields["new_data"]:
                stale[process] = True
            return "threshold"

        if fields["crc_ok"]:
            if fields["new_data"]:
                stale[process] = True
        else:
            if stale[process]:
                fields["new_data"] = 1
            stale[process] = False
        partition = self.partitions[(owner >> 3) & 3]
        return partition.take_job(owner & 7, fields, payload)

    def estimate(self, word):
        self.partitions[(word >> 30) & 3].apply_estimate(word)

    # Ring registers

    def ring(self, hop, command, address, data):
        if command not in (1, 2) or hop > PARTITIONS:
            return STATUS_NONE, data
        if hop == 0:
            if command == 1:
                return STATUS_DONE, self.read(address)
            self.write(address, data)
            return STATUS_DONE, data
        partition = self.partitions[hop - 1]
        if command == 1:
            return STATUS_DONE, partition.read(address)
        partition.write(address, data)
        return STATUS_DONE, data

    def read(self, address):
        if address == 0x00:
            return TOP_ID
        if address == 0x01:
            return self.threshold
        if address == 0x02:
            return self.align_delay
        if address == 0x03:
            return self.latest_chip % FRAME
        if address == 0x04:
            return (self.latest_chip // FRAME) % 4096
        if address == 0x05:
            return self.start_frame << 16 | self.start_chip
        if 0x08 <= address <= 0x0B:
            return self.counters[address - 0x08]
        if 0x20 <= address < 0x20 + USERS:
            return self.user[address - 0x20]
        return 0

    def write(self, address, data):
        if address == 0x01:
            self.threshold = data & 0xFF
        elif address == 0x02:
            if data & 0x1FF:
                self.align_delay = data & 0x1FF
        elif address == 0x05:
            if (data & 0xFFFF) <= FRAME - 1:
                self.start_chip = data & 0xFFFF
                self.start_frame = (data >> 16) & 0xFFF
        elif 0x08 <= address <= 0x0B:
            self.counters[address - 0x08] = 0
        elif 0x20 <= address < 0x20 + USERS:
            user = address - 0x20
            value = data & 0x3F
            if value & 0x20:
                for other in range(USERS):
                    if other != user and self.user[other] & 0x20 and self.user[other] & 0x1F == value & 0x1F:
                        raise Ambiguous("users %d and %d name one partition and local user" % (user, other))
            self.user[user] = value
            self.stale[user] = [True] * PROCESSES

    # Beats

    def beat(self):
        """Start beat b of the stream. Returns (f(b-6) >> 8 per component, D)."""
        b = self.beat_count
        self.beat_count += 1
        if b == 0:
            self.first_chip = self.start_frame * FRAME + self.start_chip
            for partition in self.partitions:
                if (partition.start_chip, partition.start_frame) != (self.start_chip, self.start_frame % 16):
                    raise Ambiguous("partition %d starts at another count than the top" % partition.index)
                partition.first_chip = partition.start_frame * FRAME + partition.start_chip
                partition.begin(partition.first_chip)
        if b % 2 == 0:
            chip = b // 2
            total = [0, 0, 0, 0]
            for partition in self.partitions:
                for i, value in enumerate(partition.regenerate(partition.first_chip + chip)):
                    total[i] += value
            self.chip_sum.append(tuple(total))
            self.latest_chip = self.first_chip + chip

        sample = b - FILTER_DELAY
        filtered = [0, 0, 0, 0]
        for t, tap in enumerate(TAPS):
            index = sample - t
            if index < 0 or index & 1:
                continue
            chip_value = self.chip_sum[index >> 1]
            for i in range(4):
                filtered[i] += tap * chip_value[i]
        return tuple(v >> 8 for v in filtered), self.align_delay


def residual(antenna, filtered, delay, beat):
    """sat10(A(b - D) - (f(b - 6) >> 8)) for one beat, all four components."""
    source = antenna[beat - delay] if beat >= delay else (0, 0, 0, 0)
    return tuple(saturate(a - f, -512, 511) for a, f in zip(source, filtered))
