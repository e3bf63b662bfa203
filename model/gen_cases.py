#!/usr/bin/env python3
# Case file generator

import argparse
import os
import random
import sys
import time

import ic_model as m
from timeline import CaseError, Expected, Run, write_case

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
THRESHOLD = 0x30


class User:
    def __init__(self, number, partition, local, code, offset, gain, slots):
        self.number = number
        self.partition = partition
        self.local = local
        self.code = code
        self.offset = offset
        self.gain = gain
        self.slots = slots


class Builder:
    def __init__(self, name, seed, strict=True):
        self.run = Run(name, strict)
        self.random = random.Random(seed)
        self.stream = []
        self.first = 0
        self.estimates = {}

    # Resets and configuration

    def power_on(self):
        step = self.run.idle(48)
        self.run.reset(step, "CORE", 32, 2)
        self.run.reset(step, "RING", 6, 2)
        self.run.idle(48)

    def write(self, step, hop, address, data):
        return self.run.ring(step, hop, 2, address, data)

    def read(self, step, hop, address):
        return self.run.ring(step, hop, 1, address)

    def start_count(self, step, chip, frame=0):
        for hop in range(5):
            self.write(step, hop, 0x05 if hop == 0 else 0x02, frame << 16 | chip)

    def configure(self, users, threshold=THRESHOLD, delay=37, step=None, start=None):
        if step is None:
            step = self.run.idle(8)
        if start is not None:
            self.start_count(step, *start)
        if threshold is not None:
            self.write(step, 0, 0x01, threshold)
        if delay is not None:
            self.write(step, 0, 0x02, delay)
        for user in users:
            self.write(step, 0, 0x20 + user.number, 0x20 | user.partition << 3 | user.local)
        for user in users:
            hop = user.partition + 1
            self.write(step, hop, 0x10 + user.local, user.code)
            self.write(step, hop, 0x18 + user.local, user.offset)
            self.write(step, hop, 0x20 + user.local, user.gain)
        for user in users:
            for slot, delay_chips in user.slots:
                self.write(step, user.partition + 1, 0x40 + slot, 1 << 16 | user.local << 8 | delay_chips)
        return step

    # Streams

    def before_stream(self):
        """A step after every access queued so far, for jobs judged at the reset count."""
        self.run.sync()
        return self.run.idle(8)

    def start_stream(self, chips, first=0):
        """Beats for chips first to chips - 1, where first is the start count's chip."""
        self.first = first
        self.stream = self.run.beats(2 * (chips - first))
        self.estimates = {}

    def extend_stream(self, chips):
        self.stream += self.run.beats(2 * chips)

    def beat(self, chip, half=0):
        if chip < self.first:
            raise CaseError("chip %d comes before the stream" % chip)
        return self.stream[2 * (chip - self.first) + half]

    def send(self, chip, words, offset=0):
        self.run.dec(self.beat(chip), offset, words)

    def estimate(self, chip, partition, slot, antenna, h_i, h_q):
        """Queue an estimate that applies from the given chip on."""
        self.run.est(self.beat(chip - 1), 1 + partition, m.estimate_word(partition, slot, antenna, h_i, h_q))

    def spread_estimates(self, first_chip, words):
        """Send (partition, slot, antenna, h_i, h_q) words, one every two chips a partition."""
        queues = {}
        for word in words:
            queues.setdefault(word[0], []).append(word)
        last = first_chip
        for partition, queue in queues.items():
            chip = max(first_chip, self.estimates.get(partition, -9) + 2)
            for word in queue:
                self.estimate(chip, *word)
                self.estimates[partition] = chip
                last = max(last, chip)
                chip += 2
        return last

    def sparse(self, first_chip, last_chip, keep_every=16):
        """Leave most beats of a stretch uncompared, keeping one in keep_every."""
        for chip in range(first_chip, last_chip):
            for half in (0, 1):
                if (2 * chip + half) % keep_every:
                    self.run.steps[self.beat(chip, half)].sparse = True

    def finish(self, reads=()):
        step = self.run.idle(120)
        for hop, address in reads:
            self.read(step, hop, address)
        self.run.sync()

    # Messages

    def soft_values(self, count, spread=8):
        return [self.random.randint(-spread, spread - 1) for _ in range(count)]

    def message(self, user, process, crc_ok, new_data, sf, frame, ovsf=None, metric=None,
                values=None, words=None, check=m.CHECK, number=None):
        spreading = m.SPREADING.get(sf, 64)
        if ovsf is None:
            ovsf = self.random.randrange(spreading)
        if metric is None:
            metric = self.random.randint(THRESHOLD, 0xFF)
        count = m.FRAME // spreading
        if values is None:
            values = ([self.random.randint(0, 1) for _ in range(count)] if crc_ok
                      else self.soft_values(count))
        payload = m.pack_bits(values) if crc_ok else m.pack_soft(values)
        if words is None:
            words = m.expected_words(spreading, crc_ok)
        payload = (payload + [self.random.getrandbits(64) for _ in range(words)])[:words]
        header = m.header_word(user.number if number is None else number, process, metric, crc_ok,
                               new_data, sf, ovsf, words, frame, check)
        return [header] + payload

    def users(self, count, partitions, offsets, fingers=4, first_number=0, gain=(20, 40)):
        users = []
        for n in range(count):
            partition = partitions[n % len(partitions)]
            local = n // len(partitions)
            slots = []
            for finger in range(fingers):
                slots.append((local * fingers + finger, self.random.randint(0, 255)))
            users.append(User(first_number + n, partition, local, self.random.getrandbits(24),
                              offsets[n], self.random.randint(*gain), slots))
        return users

    def user(self, number, partition, local, offset, fingers=4, gain=(20, 40)):
        slots = [(local * fingers + finger, self.random.randint(0, 255)) for finger in range(fingers)]
        return User(number, partition, local, self.random.getrandbits(24), offset, self.random.randint(*gain), slots)

    def finger_estimates(self, users, scale=(40, 300)):
        words = []
        for user in users:
            for slot, _ in user.slots:
                for antenna in (0, 1):
                    magnitude = self.random.randint(*scale)
                    words.append((user.partition, slot, antenna,
                                  self.random.choice((-1, 1)) * magnitude,
                                  self.random.randint(-magnitude, magnitude)))
        return words

    def noise(self, spread=40):
        return lambda: self.random.randint(-spread, spread)


# Runs

def run_workload(seed):
    """Every slot active, failed and passed users mixed, a soft burst to one partition."""
    build = Builder("workload", seed)
    offsets = [build.random.randint(470, 620) for _ in range(m.SLOTS)]
    users = build.users(m.SLOTS, [0, 1, 2, 3], offsets, gain=(12, 28))
    users[0].slots[0] = (users[0].slots[0][0], 0)
    users[1].slots[1] = (users[1].slots[1][0], 255)

    # Give slots 4 to 7 local user 6
    # A user select that drops bit 1 of the slot's user then picks user 4, which runs at another offset.
    for user in users:
        if user.local == 1:
            user.local = 6
    # Start the stream 90 chips before the first user's frame 0, with the jobs judged before it
    # The estimates are all loaded by then. Frame 16 is frame 0 in the partitions, which keep four bits of it.
    first = 380
    build.power_on()
    build.configure(users, start=(first, 16))
    build.run.comments.append("every slot of every partition regenerates from its user's frame 0")

    estimates = build.finger_estimates(users)
    step = build.before_stream()
    processes = {}
    for n, user in sorted(enumerate(users), key=lambda pair: pair[1].offset):
        sf = (0, 1, 2, 0)[n % 4]
        processes[user.number] = n // 4 % 4

        # Set bit 0 of every passed job, which the partition keeps apart for the restart chip
        bits = None
        if n % 2:
            bits = [1] + [build.random.randint(0, 1) for _ in range(m.FRAME // m.SPREADING[sf] - 1)]
        build.run.dec(step, 0, build.message(user, processes[user.number], n % 2, 1, sf, 0, values=bits))

    # Retransmit every failed user's running process after another user's USER write
    # They name another frame, so they are late, and each must still be combined because the write
    # sets only the stale bits of the user it names.
    step = build.before_stream()
    build.write(step, 0, 0x20 + 31, 0)
    step = build.before_stream()
    for n, user in enumerate(users):
        if n % 2 == 0:
            build.run.dec(step, 0, build.message(user, processes[user.number], 0, 0, (0, 1, 2, 0)[n % 4], 5))
    build.run.sync()

    chips = 930
    build.start_stream(chips, first)
    build.spread_estimates(first + 4, estimates)

    # Burst into the two processes after each user's running one
    burst = []
    headers = 0
    for user in [u for u in users if u.partition == 0]:
        for ahead in (1, 2):
            burst += build.message(user, (processes[user.number] + ahead) % 4, 0, ahead == 1, 0, 1)
            headers += 1
    step = build.beat(880)
    build.run.mark(step, "burst_begin", len(burst) - headers)
    build.run.dec(step, 0, burst)
    build.run.mark(step, "burst_end")

    build.finish(counter_reads())
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def counter_reads(hops=(0, 1, 2, 3, 4)):
    reads = []
    for hop in hops:
        if hop == 0:
            reads += [(0, address) for address in (0x03, 0x04, 0x08, 0x09, 0x0A, 0x0B)]
        else:
            reads += [(hop, address) for address in (0x08, 0x09, 0x0A, 0x0B)]
    return reads


def config_reads(hops=(1, 2, 3, 4)):
    """Every configuration register of the partitions: start count, user code, offset and gain, slots."""
    reads = []
    for hop in hops:
        reads.append((hop, 0x02))
        for base in (0x10, 0x18, 0x20):
            reads += [(hop, base + local) for local in range(8)]
        reads += [(hop, 0x40 + slot) for slot in range(m.SLOTS)]
    return reads


def chip_of(user, frame, user_chip):
    return frame * m.FRAME + user.offset + user_chip


def run_frames(seed):
    """About one frame: users at their own offsets, job changes at every boundary."""
    build = Builder("frames", seed)
    # Start in frame 1, so that jobs regenerate in frames 1 and 2 and frame 3 jobs are judged
    # Frames below count from the stream's first frame, and the headers name frame base + n.
    base = 1
    p0 = build.users(8, [0], [440, 480, 520, 560, 600, 650, 700, 740], fingers=2, gain=(10, 22))
    p0[0].slots[0] = (p0[0].slots[0][0], 255)
    p0[6].slots[1] = (p0[6].slots[1][0], 0)
    others = [build.user(8, 1, 0, 38399), build.user(9, 2, 0, 11264), build.user(10, 3, 0, 20000),
              build.user(11, 3, 1, 30000), build.user(12, 1, 1, 5000), build.user(13, 2, 1, 0)]
    users = p0 + others

    # Add a failed SF 64 user to partitions 1 and 2, whose symbols over the frame come from every soft bank
    # These draw from their own generator, so that the rest of the run keeps its content.
    main_random = build.random
    build.random = random.Random(seed + 1)
    soft = [build.user(14, 1, 2, 800, fingers=0), build.user(15, 2, 2, 900, fingers=0)]
    for user in soft:
        user.slots = [(8, build.random.randint(0, 255))]
    soft_jobs = [build.message(user, 0, 0, 1, 0, base) for user in soft]
    soft_estimates = build.finger_estimates(soft)

    # Hold an SF 64 passed job in one more user of partitions 1 to 3, whose next frame's job fits at user chip 16,700
    # only if the running job has released its entries. The users have no slots.
    held = [build.user(16, 1, 3, 1100, fingers=0), build.user(17, 2, 3, 1200, fingers=0),
            build.user(18, 3, 2, 1300, fingers=0)]
    held_jobs = [(build.message(user, 0, 1, 1, 0, base), build.message(user, 1, 1, 1, 0, base + 1)) for user in held]
    build.random = main_random

    build.power_on()

    # Read every partition configuration register at its reset value before the configuration
    step = build.run.idle(8)
    for hop, address in config_reads():
        build.read(step, hop, address)
    build.configure(users, start=(0, base))
    build.run.sync()
    build.run.comments.append("partition 0 rebuilds eight passed users at once, frames 1 and 2")

    chips = 39420
    build.start_stream(chips)
    build.spread_estimates(4, build.finger_estimates(users))
    build.configure(soft + held, threshold=None, delay=None, step=build.beat(4))
    build.spread_estimates(4, soft_estimates)
    build.send(300, soft_jobs[0] + soft_jobs[1])
    for user, (first, second) in zip(held, held_jobs):
        build.send(300, first)
        build.send(chip_of(user, 0, 16700), second)

    # Send the first frame's jobs
    # The SF 128 job goes last, so that a user that took the latest header's SF would release at the wrong rate.
    for user in p0[:2] + p0[3:7]:
        build.send(2, build.message(user, 0, 1, 1, 0, base))
    build.run.dec(build.beat(100), 1, build.message(p0[7], 0, 1, 1, 0, base) + build.message(p0[2], 0, 1, 1, 1, base))
    build.send(10, build.message(others[4], 2, 1, 1, 0, base))
    build.send(3, build.message(others[0], 1, 0, 1, 1, base))
    build.send(3, build.message(others[1], 2, 1, 1, 2, base))
    build.send(3, build.message(others[2], 3, 0, 1, 0, base + 9, values=[7] * 300 + [-8] * 300))
    build.send(5000, build.message(others[2], 3, 0, 0, 0, base))
    build.send(29000, build.message(others[3], 0, 1, 1, 0, base))
    build.send(1000, build.message(others[5], 1, 1, 1, 1, base + 1))

    # Send the second frame's jobs while the first regenerates
    # Four users with an SF 64 job running are refused at user chip 16,600 and fit at 16,645.
    for user in (p0[0], p0[1], p0[6], p0[7]):
        build.send(chip_of(user, 0, 16600), build.message(user, 1, 1, 1, 0, base + 1))
        build.send(chip_of(user, 0, 16645), build.message(user, 1, 1, 1, 0, base + 1))
    build.send(chip_of(p0[2], 0, 10000), build.message(p0[2], 1, 1, 1, 0, base + 1))
    build.send(chip_of(p0[3], 0, 20000), build.message(p0[3], 1, 1, 1, 2, base + 1))
    build.send(chip_of(p0[4], 0, 25000), build.message(p0[4], 1, 1, 1, 0, base + 1))
    build.send(chip_of(p0[5], 0, 37000), build.message(p0[5], 2, 0, 1, 1, base + 1))
    build.send(chip_of(p0[6], 0, 30000), build.message(p0[6], 1, 0, 1, 0, base + 1))
    build.send(chip_of(p0[6], 0, 38100), build.message(p0[6], 2, 1, 1, 0, base + 1))

    # Give partition 1's soft user a passed job with bit 0 set for the second frame
    # Its restart chip is the only one that carries the bit kept for local user 2 and frame index 2.
    bits = [1] + [build.random.randint(0, 1) for _ in range(m.FRAME // 64 - 1)]
    build.send(chip_of(soft[0], 0, 20000), build.message(soft[0], 1, 1, 1, 0, base + 1, values=bits))

    # Move one finger of every user after its boundary
    # Each move waits for the user's next boundary, after the global frame start.
    for user in p0:
        slot, delay = user.slots[0 if user is p0[6] else 1]
        build.write(build.beat(chip_of(user, 0, 21000)), 1, 0x40 + slot, 1 << 16 | user.local << 8 | (delay + 97) % 256)

    # Read back every partition configuration register after the finger moves
    # Each must hold its own last write, or its reset value if it was never written, whatever else
    # its partition was written. The ring is otherwise idle here, so the reads cost no cycles.
    for hop, address in config_reads():
        build.read(build.beat(24000), hop, address)

    # Send the third frame's jobs before the first frame's jobs have left the queue
    # The SF 128 job of user 2 fits only with the release count of its first SF 128 job.
    build.send(chip_of(p0[0], 1, 100), build.message(p0[0], 2, 1, 1, 1, base + 2))
    build.send(chip_of(p0[2], 1, 100), build.message(p0[2], 2, 1, 1, 1, base + 2))
    build.send(chip_of(p0[4], 1, 100), build.message(p0[4], 2, 1, 1, 0, base + 2))

    # Judge user 1's own third-frame job after the other users' ones, which must leave its descriptor free
    build.send(chip_of(p0[1], 1, 200), build.message(p0[1], 2, 0, 1, 0, base + 2))

    # Compare every beat near a boundary, one in 16 elsewhere
    windows = []
    for user in users:
        for frame in (0, 1):
            boundary = chip_of(user, frame, 0)
            if boundary < chips:
                windows.append((max(0, boundary - 10), min(chips, boundary + 300)))
    windows.append((0, 200))
    windows.sort()
    position = 0
    for low, high in windows:
        if low > position:
            build.sparse(position, low)
        position = max(position, high)
    build.sparse(position, chips)

    build.finish(counter_reads())
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def run_messages(seed):
    """Every user at SF 64, bad messages between good ones, and the stale-bit cases."""
    build = Builder("messages", seed)
    offsets = [480, 520, 560, 600, 640, 680, 720, 760]
    users = build.users(8, [0, 1, 2, 3], offsets)
    first = 440
    build.power_on()
    build.configure(users, start=(first, 0))
    build.run.comments.append("every forwarded message is at SF 64, the largest process")
    estimates = build.finger_estimates(users)
    u = users
    low = THRESHOLD - 1
    decoy = m.header_word(u[2].number, 0, 0x80, 0, 1, 0, 3, 38, 0)
    queue = []
    queue += build.message(u[0], 0, 0, 1, 0, 0)
    queue += build.message(u[1], 0, 0, 1, 0, 0, words=40)
    queue += build.message(u[1], 0, 1, 1, 0, 0)
    queue += build.message(u[2], 0, 0, 1, 0, 0, words=20)
    bad = build.message(u[2], 0, 0, 1, 0, 0, check=0xC4)
    bad[5] = decoy
    queue += bad
    queue += build.message(u[2], 1, 0, 0, 0, 0)
    queue += build.message(u[3], 0, 1, 1, 3, 0, words=10)
    queue += build.message(u[3], 0, 0, 1, 1, 0, ovsf=200)
    queue += build.message(u[3], 0, 1, 1, 0, 0, metric=low)
    queue += build.message(u[3], 0, 0, 1, 0, 0, number=20)
    queue += build.message(u[3], 0, 0, 1, 0, 0, number=21, check=0x5C)
    queue += build.message(u[3], 0, 0, 1, 0, 0, number=22, words=45)
    queue += build.message(u[3], 0, 1, 1, 0, 0, words=12, metric=0)
    queue += [m.header_word(23, 0, 0x90, 0, 1, 0, 0, 0, 0)]
    queue += build.message(u[3], 0, 1, 1, 0, 0, metric=THRESHOLD)

    # Stale bits
    queue += build.message(u[4], 2, 0, 1, 0, 9)
    queue += build.message(u[4], 2, 0, 1, 0, 0, metric=low)
    queue += build.message(u[4], 2, 0, 0, 0, 0)
    queue += build.message(u[5], 3, 0, 1, 0, 9)
    queue += build.message(u[5], 3, 1, 1, 0, 9)
    queue += build.message(u[5], 3, 0, 0, 0, 0)
    queue += build.message(u[6], 1, 0, 1, 0, 9)
    queue += build.message(u[7], 2, 0, 1, 0, 9, values=[6] * 600)
    control = build.message(u[7], 2, 0, 0, 0, 0, values=[build.random.randint(-3, 7) for _ in range(600)])
    build.run.dec(build.before_stream(), 0, queue)
    build.write(build.before_stream(), 0, 0x20 + u[6].number, 0x20 | u[6].partition << 3 | u[6].local)
    step = build.before_stream()
    build.run.dec(step, 0, build.message(u[6], 1, 0, 0, 0, 0))

    # Combine the control user's retransmission after another user's USER write
    build.run.dec(step, 0, control)
    build.run.sync()

    chips = 1075
    build.start_stream(chips, first)
    build.spread_estimates(first + 4, estimates)
    build.finish(counter_reads())

    # Clear some counters by writing, then count again
    step = build.run.idle(8)
    for hop, address in ((0, 0x09), (0, 0x0B), (1, 0x08), (3, 0x08)):
        build.write(step, hop, address, 0x1234)
    build.run.sync()
    step = build.run.idle(8)
    build.run.dec(step, 0, build.message(u[3], 0, 0, 1, 0, 0, number=30)
                  + [m.header_word(u[1].number, 0, 0x90, 0, 1, 0, 0, 0, 0, check=0x00)])
    build.finish(counter_reads((0, 1, 3)))
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def run_stale_write(seed):
    """USER writes that move a user while its retransmission is being judged."""
    build = Builder("stale_write", seed)

    # Give every local user of partitions 1 to 3 one finger and the soft values of an earlier owner
    owners = []
    for n in range(24):
        owner = build.user(n, 1 + n // 8, n % 8, 480 + 8 * n, fingers=0)
        owner.slots = [(n % 8, build.random.randint(0, 40))]
        owners.append(owner)
    home = build.user(31, 0, 7, 470, fingers=0)
    filler = build.user(30, 0, 6, 470, fingers=0)
    processes = [n % 4 for n in range(24)]

    # Give each held move its own old local user in partition 0, with one finger on it
    # These draw from their own generator, so that the rest of the run keeps its content.
    main_random = build.random
    build.random = random.Random(seed + 1)
    olds = [build.user(24 + n, 0, n, 450 + 8 * n, fingers=0) for n in range(6)] + [home, filler]
    for old in olds:
        old.slots = [(old.local, build.random.randint(0, 40))]
    old_estimates = build.finger_estimates(olds)
    build.random = main_random

    first = 440
    build.power_on()
    build.configure(owners + olds, start=(first, 0))
    build.run.comments.append("user 31 moves from partition 0 to each local user of partitions 1 to 3")
    estimates = build.finger_estimates(owners)
    step = build.before_stream()
    for owner, process in zip(owners, processes):
        build.run.dec(step, 0, build.message(owner, process, 0, 1, 0, 9, values=[6] * 600))

    # Disown the earlier owners and the old local users
    step = build.before_stream()
    for owner in owners + olds[:6]:
        build.write(step, 0, 0x20 + owner.number, 0)

    def move(index, offset, fill=(), lead=0, old=home, frame=9):
        target = owners[index]
        process = processes[index]

        # Clear the user's bit at home
        # Two users may not name one local user, so the filler takes user 31's old place first.
        step = build.before_stream()
        if old is filler:
            build.write(step, 0, 0x20 + filler.number, 0x20 | home.partition << 3 | home.local)
        build.write(step, 0, 0x20 + home.number, 0x20 | old.partition << 3 | old.local)
        build.run.dec(build.before_stream(), 0, build.message(home, process, 0, 0, 0, frame))
        build.run.sync()

        # Push a late retransmission of zeros around the USER write that moves the user
        # Zeros leave the same soft values whichever partition takes it, so only the bit decides
        # how the second retransmission is written.
        words = sum((build.message(filler, 0, 0, 1, sf, 9) for sf in fill), [])
        words += build.message(home, process, 0, 0, 0, 9, values=[0] * 600)
        if lead:
            build.run.dec(build.run.idle(lead), offset, words)
        step = build.run.idle(offset + 1)
        build.write(step, 0, 0x20 + home.number, 0x20 | target.partition << 3 | target.local)
        if not lead:
            build.run.dec(step, offset, words)

        # Send the second retransmission, which must be written plainly
        values = [build.random.randint(-8, 6) for _ in range(600)]
        build.run.dec(build.before_stream(), 0, build.message(home, process, 0, 0, 0, 0, values=values))

    # Sweep the header over the cycle in which the write lands
    # The offsets are set for this RTL's ring and link latency: the write lands from 6 cycles after
    # the header is taken to 8 cycles before.
    for n in range(16):
        move(n, 18 + n)

    # Hold the header in the judge stage behind partition 0's full queue while the write lands
    # Partition 0's queue is full behind the filler message in the cycle after the header is taken.
    # The clearing job is on time and is the last write of its process at the old local user, so
    # the residual shows whether partition 0 combined the zeros or wrote them plainly.
    for n in range(8):
        move(16 + n, 4 + n, fill=(0,), lead=56, old=olds[n], frame=0)

    # Pass a dropped header's stale bit to the header behind it
    # A first transmission without payload is dropped for its length and sets the bit as the scheduler
    # takes the retransmission behind it, which must then be written plainly over the last move's values.
    words = build.message(home, processes[-1], 0, 1, 0, 9, words=0)
    words += build.message(home, processes[-1], 0, 0, 0, 9)
    build.run.dec(build.before_stream(), 0, words)
    build.run.sync()

    build.start_stream(800, first)
    build.spread_estimates(first + 4, estimates + old_estimates)
    build.finish(counter_reads((0,)))
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def run_queue(seed):
    """Queue regions: discard without holding up the link, users without slots."""
    build = Builder("queue", seed)
    a = build.user(12, 1, 0, 450, fingers=0)
    b = build.user(13, 1, 1, 900)
    c = build.user(14, 1, 2, 930)
    d = build.user(15, 1, 3, 500, fingers=0)
    e = build.user(16, 2, 0, 960)
    users = [a, b, c, d, e]
    first = 420
    build.power_on()
    build.configure(users, start=(first, 32))
    estimates = build.finger_estimates(users)
    step = build.before_stream()
    build.run.dec(step, 0, build.message(a, 0, 1, 1, 0, 0) + build.message(a, 1, 1, 1, 1, 0)
                  + build.message(d, 0, 1, 1, 1, 0))
    build.run.sync()

    chips = 1320
    build.start_stream(chips, first)
    build.spread_estimates(first + 4, estimates)
    build.send(first + 5, sum((build.message(a, 2, 0, 1, 0, 9) for _ in range(8)), []))
    build.send(470, build.message(a, 3, 1, 1, 0, 1) + build.message(b, 0, 1, 1, 0, 0)
               + build.message(c, 0, 0, 1, 0, 0) + build.message(e, 0, 1, 1, 1, 0))
    build.send(490, build.message(a, 3, 1, 1, 1, 1))
    build.send(520, build.message(d, 1, 1, 1, 0, 1))
    build.send(540, build.message(d, 2, 0, 1, 0, 1))

    build.finish(counter_reads((0, 2, 3)))
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def run_late(seed):
    """Late and busy jobs, combining without regeneration, silent fingers."""
    build = Builder("late", seed)
    late = build.user(16, 2, 0, 850, fingers=2)
    summed = build.user(17, 2, 1, 600, fingers=2)
    busy = build.user(18, 2, 2, 620, fingers=2)
    idle = build.user(19, 2, 3, 550, fingers=2)
    skipped = build.user(20, 2, 4, 580, fingers=2)
    edge = build.user(21, 2, 5, 460, fingers=2)
    early = build.user(22, 2, 6, 500, fingers=2)
    users = [late, summed, busy, idle, skipped, edge, early]
    first = 400
    build.power_on()
    build.configure(users, start=(first, 0))
    estimates = build.finger_estimates(users)

    # Judge the edge user's job at the reset count, where its user chip is 37,940
    step = build.before_stream()
    build.run.dec(step, 0, build.message(summed, 2, 0, 1, 0, 7, values=[5] * 600)
                  + build.message(busy, 1, 0, 1, 1, 0)
                  + build.message(early, 0, 1, 1, 0, 2)
                  + build.message(skipped, 0, 1, 1, 0, 0, metric=0))
    build.run.dec(step, 0, build.message(busy, 1, 0, 0, 1, 0, values=[-6] * 300))
    build.run.dec(step, 0, build.message(busy, 0, 1, 1, 0, 0))
    build.run.dec(step, 0, build.message(summed, 2, 0, 0, 0, 0))
    build.run.dec(step, 0, build.message(edge, 0, 0, 1, 2, 0))
    build.run.sync()

    chips = 1030
    build.start_stream(chips, first)
    build.spread_estimates(first + 4, estimates)
    build.send(chip_of(late, -1, 38100), build.message(late, 0, 0, 1, 0, 0))

    build.finish(counter_reads((0, 3)))
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def restart_after_reset(build, offset, cycles, ignored_beat=False):
    """Idle until the core reset ends, with an ignored beat at edge 2 if asked."""
    idle = offset + cycles + 2 - 15
    if ignored_beat:
        step = build.run.idle(idle - 1)
        build.run.ignored_beat((0x155, 0x2AA, 0x0F0, 0x30F))
    else:
        step = build.run.idle(idle)
    return step


def run_core_reset(seed):
    """Core resets in mid-traffic, beats at the reset's end, the first decoder word."""
    build = Builder("core_reset", seed)
    first = [build.user(0, 0, 0, 450), build.user(1, 1, 0, 470)]
    start = 420
    build.power_on()
    build.configure(first, start=(start, 16))
    estimates = build.finger_estimates(first) + [(0, 25, 0, 1, 1)]
    step = build.before_stream()
    build.run.dec(step, 0, build.message(first[0], 0, 0, 1, 0, 0) + build.message(first[1], 0, 1, 1, 1, 0))

    # Count in the counters that the next reset must clear
    build.run.dec(step, 0, build.message(first[0], 1, 1, 1, 0, 5) + build.message(first[0], 2, 0, 1, 0, 0)
                  + build.message(first[0], 3, 0, 1, 0, 0, number=9) + build.message(first[0], 3, 0, 1, 0, 0, words=39)
                  + build.message(first[0], 3, 0, 1, 0, 0, metric=THRESHOLD - 1))
    build.run.sync()

    build.start_stream(681, start)
    build.spread_estimates(start + 4, estimates)
    build.send(680, build.message(first[0], 1, 0, 1, 0, 1))
    build.run.reset(build.beat(680, 1), "CORE", 16, 10)
    step = restart_after_reset(build, 10, 16, ignored_beat=True)
    build.run.dec(step, 10, build.message(first[0], 1, 0, 1, 0, 1, number=5))
    build.run.comments.append("the ignored beat at edge 2 is followed by chip 0 at edge 3")

    # Interrupt long messages at later words
    for push_chip, reset_offset in ((69, 6), (68, 12)):
        build.start_stream(71)
        build.send(5, build.message(first[0], 1, 0, 1, 0, 1, check=0xC0))
        build.send(20, build.message(first[0], 2, 0, 1, 0, 1, number=6))

        # Read the start count and the frame, which the reset has returned to 0
        build.read(build.beat(20), 0, 0x05)
        build.read(build.beat(20), 0, 0x04)
        build.read(build.beat(50), 0, 0x08)
        build.read(build.beat(50), 0, 0x09)
        build.send(push_chip, build.message(first[0], 2, 0, 1, 0, 1, number=7))
        beat = build.beat(70, 1)
        build.run.reset(beat, "CORE", 20 + reset_offset, reset_offset)
        restart_after_reset(build, reset_offset, 20 + reset_offset)

    # Clean restart with the configuration written during the stream
    # The start count written with it comes after the first chip, so it changes only what reads back.
    users = [build.user(0, 0, 0, 700), build.user(1, 1, 0, 720), build.user(2, 3, 2, 740)]
    build.start_stream(1000)
    build.configure(users, delay=None, step=build.beat(4), start=(300, 48))
    build.spread_estimates(4, build.finger_estimates(users))
    build.send(220, sum((build.message(user, 0, n % 2, 1, 0, 0) for n, user in enumerate(users)), []))
    build.finish(counter_reads((0, 1)) + [(0, 0x05), (1, 0x02)])
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def run_ring_reset(seed):
    """Ring resets in mid-traffic and in every ring cycle of a write."""
    build = Builder("ring_reset", seed)
    users = [build.user(0, 0, 0, 450), build.user(1, 2, 0, 480)]
    first = 420
    build.power_on()
    build.configure(users, start=(first, 0))
    estimates = build.finger_estimates(users)
    build.run.dec(build.before_stream(), 0, build.message(users[0], 0, 1, 1, 0, 0) + build.message(users[1], 0, 0, 1, 1, 0))
    build.run.sync()

    build.start_stream(800, first)
    build.spread_estimates(first + 4, estimates)
    step = build.beat(first + 30)
    build.run.reset(step, "RING", 3, 0)
    build.read(step, 0, 0x20)
    step = build.beat(first + 130)
    build.run.reset_on_packet(step, "RING", 3, 2)
    build.run.ring(step, 0, 1, 0x01, uncertain=True, status="x", expect="x")
    build.read(step, 0, 0x01)
    step = build.beat(first + 230)
    build.run.reset_on_packet(step, "RING", 4, 5)
    build.run.ring(step, 0, 2, 0x01, THRESHOLD, uncertain=True, status="x", expect="x")
    build.read(step, 0, 0x01)
    build.send(first + 280, build.message(users[0], 1, 0, 1, 0, 1))
    build.run.reset(build.beat(first + 280), "RING", 3, 0)
    build.read(build.beat(first + 280), 1, 0x10)
    build.finish()

    # Sweep the reset over every ring cycle of a write
    sweep(build, "RING", 3, 0, 0x3F, 0x00, range(28))
    sweep(build, "RING", 3, 3, 0x17, 0x000000, range(36))
    build.finish(counter_reads((0, 1, 3)))
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def sweep(build, domain, cycles, hop, address, old, delays, reset_value=None):
    """Write a new value with a reset at each delay, then accept the old or the new value."""
    for delay in delays:
        new = (old * 7 + 0x35 + delay) & 0x1F
        step = build.run.idle(4)
        build.run.reset_on_packet(step, domain, cycles, delay)
        expect = "x" if domain == "RING" else "%08x" % new
        build.run.ring(step, hop, 2, address, new, uncertain=True, status="x", expect=expect)
        build.run.sync()

        # Wait out a reset armed later than the packet's return
        build.run.idle(4 * (delay + cycles + 8) + 80)
        step = build.run.idle(4)
        before = old if reset_value is None else reset_value
        build.run.ring(step, hop, 1, address, status="1", expect="%08x/%08x" % (before, new))
        old = (new + 1) & 0x1F
        build.write(step, hop, address, old)
        build.run.sync()


def run_ring_refused(seed):
    """Ring accesses during a core reset are refused and change nothing."""
    build = Builder("ring_refused", seed)
    user = build.user(2, 1, 0, 0)
    build.power_on()
    build.configure([user])
    build.run.sync()

    # Fill every writable register of the top and of partition 0
    # Every second user is enabled, each on its own partition and local user.
    step = build.run.idle(8)
    filled = [(0, 0x01, 0xFF), (0, 0x02, 0x1FF), (0, 0x05, 0xFFFF95FF), (1, 0x02, 0xFFFF6A00)]
    for number in range(32):
        pair = number // 2
        owned = 0x20 | (1 + pair % 3) << 3 | (1 + pair // 3)
        filled.append((0, 0x20 + number, 0x1F if number % 2 else owned))
    for local in range(8):
        filled += [(1, 0x10 + local, 0xFFFFFF), (1, 0x18 + local, m.FRAME - 1), (1, 0x20 + local, 0xFF)]
    filled += [(1, 0x40 + slot, 0x107FF) for slot in range(m.SLOTS)]
    for hop, address, data in filled:
        build.write(step, hop, address, data)
    for hop, address, _ in filled:
        build.read(step, hop, address)
    build.run.sync()

    step = build.run.idle(100)
    build.run.reset(step, "CORE", 4000, 2)
    step = build.run.idle(4000)
    writes = [(0, 0x01, 0x55), (0, 0x02, 0x40), (0, 0x23, 0x2B), (2, 0x21, 0x77),
              (3, 0x45, 0x10203), (4, 0x12, 0xABCDE)]
    for hop, address, data in writes:
        build.write(step, hop, address, data)
    build.read(step, 0, 0x00)
    build.read(step, 2, 0x01)
    build.run.sync()

    step = build.run.idle(8)
    for hop, address, _ in writes + filled:
        build.read(step, hop, address)
    build.run.ring(step, 6, 1, 0x00, 0x12345678)
    build.run.ring(step, 0, 0, 0x01, 0x000000AA)
    build.run.ring(step, 1, 3, 0x01, 0x000000BB)
    build.run.sync()
    step = build.run.idle(8)
    for hop, address, data in writes:
        build.write(step, hop, address, data)
    for hop, address, _ in writes:
        build.read(step, hop, address)
    # Start 100 chips before the frame wrap, which is the user's boundary of frame 1
    first = m.FRAME - 100
    build.configure([user], threshold=None, delay=None, step=step, start=(first, 0))
    estimates = build.finger_estimates([user])
    build.run.dec(build.before_stream(), 0, build.message(user, 0, 0, 1, 0, 1, metric=0x60))
    build.run.sync()

    build.start_stream(m.FRAME + 300, first)
    build.spread_estimates(first + 4, estimates)
    build.finish(counter_reads((0, 2)))
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def random_traffic(build, users, first_chip, last_chip):
    """Decoder words, estimates and ring reads with random content."""
    chip = first_chip
    while chip < last_chip:
        choice = build.random.random()
        if choice < 0.3:
            words = build.random.randint(0, 12)
            junk = build.random.getrandbits(64) & ~(0x3F << 23) | words << 23
            build.send(chip, [junk] + [build.random.getrandbits(64) for _ in range(words)])
        elif choice < 0.7:
            user = build.random.choice(users)
            build.send(chip, build.message(user, build.random.randint(1, 3), 0, build.random.randint(0, 1),
                                           build.random.randint(0, 2), build.random.randint(0, 15),
                                           metric=build.random.randint(0, 0xFF)))
        else:
            build.read(build.beat(chip), build.random.randint(0, 4), build.random.choice((0, 1, 3, 8, 9, 0x10, 0x41)))
        chip += build.random.randint(6, 20)
    words = []
    for _ in range((last_chip - first_chip) // 8):
        partition = build.random.randint(0, 3)
        words.append((partition, build.random.randint(0, 31), build.random.randint(0, 1),
                      build.random.randint(-2048, 2047), build.random.randint(-2048, 2047)))
    build.spread_estimates(first_chip, words)


def run_min_resets(seed):
    """Each reset at its minimum length, alone and together, from random traffic."""
    build = Builder("min_resets", seed, strict=False)
    users = build.users(8, [0, 1, 2, 3], [420, 440, 460, 480, 500, 520, 540, 560])
    first = 280
    build.power_on()
    build.configure(users, start=(first, 0))
    estimates = build.finger_estimates(users, scale=(20, 120))
    build.run.dec(build.before_stream(), 0,
                  sum((build.message(user, 0, n % 2, 1, n % 3, 0) for n, user in enumerate(users)), []))
    build.run.sync()
    loose_from = len(build.run.steps)

    build.start_stream(500, first)
    build.spread_estimates(first + 4, estimates)
    random_traffic(build, users, 300, 470)
    step = build.beat(475)
    build.run.reset(step, "RING", 3, 0)
    build.read(step, 0, 0x00)
    build.run.reset(build.beat(499, 1), "CORE", 16, 7)
    build.run.loose.append((loose_from, len(build.run.steps)))
    restart_after_reset(build, 7, 16)
    build.run.comments.append("random traffic before each reset is compared where the model can predict it")

    for together in (False, True):
        clean = [build.user(3, 1, 0, 600), build.user(4, 2, 3, 620)]
        build.start_stream(840)
        build.configure(clean, delay=None, step=build.beat(4))
        build.spread_estimates(4, build.finger_estimates(clean, scale=(100, 400)))
        build.send(150, build.message(clean[0], 0, 0, 1, 0, 0) + build.message(clean[1], 0, 1, 1, 0, 0))
        if not together:
            loose_from = build.beat(760)
            random_traffic(build, users[:4], 760, 830)
            step = build.beat(839, 1)
            build.run.reset_on_packet(build.beat(836), "RING", 3, 1)
            build.run.ring(build.beat(836), 0, 1, 0x03, uncertain=True, status="x", expect="x")
            build.run.reset(step, "CORE", 16, 4)
            build.run.reset(step, "RING", 3, 4)
            build.run.loose.append((loose_from, len(build.run.steps)))
            restart_after_reset(build, 4, 16)
    build.finish()

    # Sweep a minimum core reset over a ring write
    sweep(build, "CORE", 16, 0, 0x01, 0x00, range(0, 24, 2), reset_value=0)
    sweep(build, "CORE", 16, 2, 0x27, 0x00, range(0, 32, 2), reset_value=0)
    build.finish(counter_reads((0,)))
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


def run_slot_update(seed):
    """Slot writes around a frame boundary, estimate updates between chips."""
    build = Builder("slot_update", seed)
    first = build.user(21, 3, 0, 450, fingers=0)
    second = build.user(22, 3, 1, 1000, fingers=0)
    first.slots = [(0, 10), (1, 30), (2, 50), (3, 70), (6, 0)]
    second.slots = [(4, 5), (5, 100)]
    spare = build.user(23, 0, 0, 0, fingers=0)
    users = [first, second]

    # Pair two users that cancel, one with a saturated chip sum
    # Partition 0 sums nine fingers at full gain and estimate, partition 1 eight negated ones, so the
    # sum is about 143 while partition 0 clamps, and far off wherever a clamp is missed.
    code = build.random.getrandbits(24)
    loud = User(24, 0, 1, code, 540, 255, [(slot, 10) for slot in range(9)])
    quiet = User(25, 1, 1, code, 540, 255, [(slot, 10) for slot in range(8)])
    start = 420
    build.power_on()
    build.configure(users + [spare, loud, quiet], start=(start, 0x7F0))
    estimates = (build.finger_estimates(users, scale=(200, 600))
                 + [(0, slot, antenna, 2047, 0) for antenna in (0, 1) for slot, _ in loud.slots])
    step = build.before_stream()
    build.run.dec(step, 0, build.message(first, 0, 1, 1, 0, 0) + build.message(second, 1, 0, 1, 1, 0))
    bits = [build.random.randint(0, 1) for _ in range(m.FRAME // 64)]
    ovsf = build.random.randrange(64)
    build.run.dec(step, 0, build.message(loud, 0, 1, 1, 0, 0, ovsf=ovsf, values=bits)
                  + build.message(quiet, 0, 1, 1, 0, 0, ovsf=ovsf, values=bits))
    build.run.sync()

    chips = 1250
    build.start_stream(chips, start)
    build.spread_estimates(start + 4, estimates)

    # Load the negated estimates after the restart, so that the filter clamps meanwhile
    build.spread_estimates(552, [(1, slot, antenna, -2047, 0) for antenna in (0, 1) for slot, _ in quiet.slots])

    def slot(enable, user, delay):
        return enable << 16 | user.local << 8 | delay

    step = build.beat(700)
    build.write(step, 4, 0x42, slot(1, first, 50))
    step = build.beat(900)
    build.write(step, 4, 0x40, slot(1, second, 20))
    build.write(step, 4, 0x43, slot(1, first, 90))
    build.write(step, 4, 0x45, slot(1, second, 150))
    build.write(step, 4, 0x46, slot(0, second, 0))
    build.read(build.beat(960), 4, 0x40)
    build.write(build.beat(1003), 4, 0x41, slot(1, second, 40))

    updates = []
    for n in range(12):
        updates.append((3, (1, 2, 3)[n % 3], n % 2, build.random.randint(-900, 900), build.random.randint(-900, 900)))
    updates += [(3, 29, 0, 1, 1), (3, 31, 1, 5, 5)]
    build.spread_estimates(600, updates)

    step = build.beat(1100)
    build.write(step, 4, 0x15, 0x123456)
    build.write(step, 4, 0x1F, m.FRAME)
    build.write(step, 0, 0x02, 0)
    build.write(step, 1, 0x20, 0x99)
    build.write(step, 0, 0x05, 0x00A06A00)
    build.write(step, 1, 0x02, 0x000B95FF)
    build.write(step, 0, 0x05, 0x00019600)
    build.write(step, 1, 0x02, 0x0003A000)
    build.read(step, 4, 0x15)
    build.read(step, 4, 0x1F)
    build.read(step, 0, 0x02)
    build.read(step, 1, 0x20)
    build.read(step, 0, 0x05)
    build.read(step, 1, 0x02)
    unmapped = [(0, address) for address in (0x06, 0x07, 0x0C, 0x1F, 0x40, 0xFF)]
    build.finish(counter_reads((0, 4)) + [(4, 0x00), (4, 0x01), (0, 0x00), (4, 0x40 + m.SLOTS)] + unmapped)
    expected = Expected(build.run)
    expected.assign_samples(build.noise())
    return build.run, expected


RUNS = {
    "workload": run_workload,
    "frames": run_frames,
    "messages": run_messages,
    "stale_write": run_stale_write,
    "queue": run_queue,
    "late": run_late,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "ring_refused": run_ring_refused,
    "min_resets": run_min_resets,
    "slot_update": run_slot_update,
}


def main():
    parser = argparse.ArgumentParser(description="write the bench's case files")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead")
    arguments = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    stale = 0
    for name in arguments.runs:
        started = time.time()
        try:
            run, expected = RUNS[name](arguments.seed)
        except CaseError as problem:
            print("FAIL  %s: %s" % (name, problem))
            return 1
        path = os.path.join(CASES, name + ".txt")
        if arguments.check:
            written = path + ".new"
            write_case(run, expected, written)
            same = os.path.exists(path) and open(path).read() == open(written).read()
            os.remove(written)
            print("%s  %s" % ("same" if same else "DIFF", os.path.relpath(path, ROOT)))
            stale += not same
            continue
        lines = write_case(run, expected, path)
        beats = sum(1 for step in run.steps if step.kind == "B")
        active = sum(1 for values, _ in expected.filtered.values() if any(values))
        print("wrote %s: %d lines, %d beats (%d with regenerated signal), %d cycles, %.1f s"
              % (os.path.relpath(path, ROOT), lines, beats, active, expected.timing.end, time.time() - started))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
