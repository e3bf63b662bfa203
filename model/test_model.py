#!/usr/bin/env python3
# Reference model self-tests

import sys

import ic_model as m


# Independent long code with the registers held in integers

def register_code(code, length):
    x = (code & 0xFFFFFF) | 1 << 24
    y = (1 << 25) - 1
    c1 = []
    c2 = []
    for _ in range(length):
        c1.append(-1 if (x ^ y) & 1 else 1)
        z2 = (x >> 4 ^ x >> 7 ^ x >> 18 ^ y >> 4 ^ y >> 6 ^ y >> 17) & 1
        c2.append(-1 if z2 else 1)
        x = x >> 1 | ((x >> 3 ^ x) & 1) << 24
        y = y >> 1 | ((y >> 3 ^ y >> 2 ^ y >> 1 ^ y) & 1) << 24
    return c1, c2


def test_long_code_first_chips():
    c1, quadrature = m.long_code(0)
    assert c1[:24] == (-1,) * 24, "x is 0 and y is 1 for the first 24 chips of code 0"
    assert c1[24] == 1, "x(24) = 1 meets y(24) = 1"
    assert quadrature[0] == -1 and quadrature[1] == 1, "z2(0) = 1, and chip 1 reuses it negated"


def test_long_code_against_registers():
    for code in (0, 1, 0x000100, 0xA5C33C, 0xFFFFFF):
        c1, quadrature = m.long_code(code)
        r1, r2 = register_code(code, m.FRAME)
        assert list(c1) == r1, "c1 of code %06x" % code
        expected = [r2[k & ~1] * (-1 if k & 1 else 1) for k in range(m.FRAME)]
        assert list(quadrature) == expected, "c2 of code %06x" % code


def tree_code(spreading, index):
    code = [1]
    for bit in format(index, "0{}b".format(spreading.bit_length() - 1)):
        code = code + (code if bit == "0" else [-v for v in code])
    return code


def test_ovsf_tree_and_orthogonality():
    for spreading in (64, 128, 256):
        codes = [m.ovsf_code(spreading, i) for i in range(spreading)]
        for i, code in enumerate(codes):
            assert list(code) == tree_code(spreading, i), "SF %d code %d" % (spreading, i)
        step = 1 if spreading == 64 else 7
        for i in range(0, spreading, step):
            for j in range(spreading):
                dot = sum(a * b for a, b in zip(codes[i], codes[j]))
                assert dot == (spreading if i == j else 0), "SF %d codes %d and %d" % (spreading, i, j)


INTERFACE_TAPS = (-9, 19, 12, -43, -14, 151, 256, 151, -14, -43, 12, 19, -9)


def test_filter_impulse_response():
    model = m.Canceller()
    values = {0: (256, -256, 512, 0)}
    for partition in model.partitions:
        partition.regenerate = lambda chip, own=partition.index: values.get(chip, (0,) * 4) if own == 0 else (0,) * 4
    responses = [model.beat()[0] for _ in range(6 + len(INTERFACE_TAPS) + 4)]
    for b, response in enumerate(responses):
        t = b - 6
        tap = INTERFACE_TAPS[t] if 0 <= t < len(INTERFACE_TAPS) else 0
        assert response == (tap, -tap, 2 * tap, 0), "beat %d" % b


def test_residual_saturation():
    antenna = [(511, -512, 100, 0), (0, 0, 0, 0)]
    assert m.residual(antenna, (-5, 5, 700, -600), 1, 1) == (511, -512, -512, 511)
    assert m.residual(antenna, (1, 1, 1, 1), 1, 0) == (-1, -1, -1, -1)


def configured(partition_index=1, local=2, user=9, offset=500):
    model = m.Canceller()
    model.write(0x20 + user, 0x20 | partition_index << 3 | local)
    part = model.partitions[partition_index]
    part.write(0x10 + local, 0x3A5C01)
    part.write(0x18 + local, offset)
    part.write(0x20 + local, 200)
    part.write(0x40 + 5, 1 << 16 | local << 8 | 3)
    part.estimate[5] = [(1000, -300), (-2048, 2047)]
    return model, part


def test_regeneration_of_one_passed_finger():
    model, part = configured()
    bits = [(n * 7 + 3) % 5 & 1 for n in range(600)]
    words = [m.header_word(9, 1, 50, 1, 1, 0, 5, 10, 0)] + m.pack_bits(bits)
    part.chip = 0
    assert model.message(words) == "taken"
    c1, quadrature = m.long_code(0x3A5C01)
    code = m.ovsf_code(64, 5)
    for chip in range(500, 700):
        stream = part.regenerate(chip)
        k = chip - 500 - 3
        if k < 0:
            assert stream == (0, 0, 0, 0), "silent before the first restart"
            continue
        p = (-8 if bits[k // 64] else 8) * code[k % 64] * c1[k]
        t_i, t_q = p * 200, p * quadrature[k] * 200
        sums = [t_i * 1000 - t_q * -300, t_i * -300 + t_q * 1000,
                t_i * -2048 - t_q * 2047, t_i * 2047 + t_q * -2048]
        assert stream == tuple(m.saturate(v >> 10, -32768, 32767) for v in sums), "chip %d" % chip


def test_scheduler_rule_order_and_stale_bits():
    model, part = configured()
    part.chip = 0
    model.threshold = 40
    good = dict(user=9, process=2, metric=50, crc_ok=0, new_data=0, sf=0, ovsf=1, words=38, frame=0)

    def send(**changes):
        fields = dict(good, **changes)
        payload = [0x1111111111111111] * fields["words"]
        return model.message([m.header_word(**fields)] + payload)

    assert send(check=0x00, user=3) == "check"
    assert send(sf=3) == "check"
    assert send(sf=0, ovsf=64) == "check"
    assert send(user=3, words=2) == "unowned"
    assert send(words=37, metric=0) == "length"
    assert send(metric=39) == "threshold"
    assert model.counters == [3, 1, 1, 1]

    assert send() == "taken"
    assert part.soft[2 * 4 + 2][0] == 1, "a stale retransmission is written plainly"
    assert send(frame=3) == "late"
    assert part.soft[2 * 4 + 2][0] == 2, "a late failed job is still combined"
    assert send(new_data=1, crc_ok=1, words=10) == "busy"
    assert model.stale[9][2], "a passed first transmission sets the stale bit"
    assert send(frame=3) == "late"
    assert part.soft[2 * 4 + 2][0] == 1, "the failing retransmission after it is written plainly"


def test_queue_release_edge():
    model, part = configured(offset=0)
    words = [m.header_word(9, 0, 50, 1, 1, 0, 0, 10, 1)] + [0] * 10
    part.chip = m.FRAME - 1000
    assert model.message(words) == "taken"
    part.chip = m.FRAME + 16639
    assert model.message([m.header_word(9, 1, 50, 1, 1, 0, 0, 10, 2)] + [0] * 10) == "queue_full"
    part.chip = m.FRAME + 16640
    assert model.message([m.header_word(9, 1, 50, 1, 1, 0, 0, 10, 2)] + [0] * 10) == "taken"


def test_start_count():
    model, part = configured(offset=m.FRAME - 5)
    start = 16 << 16 | (m.FRAME - 10)
    model.write(0x05, start)
    for partition in model.partitions:
        partition.write(0x02, start)
    model.write(0x05, m.FRAME)
    part.write(0x02, m.FRAME)
    assert model.read(0x05) == start, "a start chip beyond the frame is ignored"
    assert part.read(0x02) == m.FRAME - 10, "the partition keeps four bits of the frame"

    words = [m.header_word(9, 1, 50, 1, 1, 0, 5, 10, 0)] + [0] * 10
    assert model.message(words) == "taken", "a job before the first chip is judged at chip 0 of frame 0"
    for _ in range(40):
        model.beat()
    assert model.read(0x03) == 9 and model.read(0x04) == 17, "twenty chips from chip 38,390 of frame 16"
    assert part.jobs[2][0].frame == 0 and part.chip == m.FRAME + 9

    later = m.Canceller()
    later.write(0x05, 100)
    try:
        later.beat()
    except m.Ambiguous:
        return
    raise AssertionError("partitions that start at another count are not caught")


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except AssertionError as problem:
            failed += 1
            print("FAIL  %s: %s" % (name, problem))
    print("%d of %d model tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
