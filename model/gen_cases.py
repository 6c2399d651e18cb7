#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import letaba_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# script opcodes read by tb/letaba_decap_tb.sv
OP_END = 0x00
OP_FRAME = 0x01
OP_RING = 0x02
OP_WAIT_IDLE = 0x03
OP_WAIT_CYCLES = 0x04
OP_WAIT_BEATS = 0x05
OP_RESET = 0x06
OP_WAIT_RESET = 0x07
OP_MODE = 0x08
OP_POLL_RESULT = 0x09
OP_COUNTERS = 0x0A
OP_SCAN = 0x0B
OP_DIV_SYNC = 0x0C
OP_RACE = 0x0D
OP_SCAN_RESET = 0x0E
OP_PHASE = 0x10

MAC_SATURATED = 0
MAC_LINE_RATE = 1
MAC_RANDOM = 2
CREDIT_FAST = 0
CREDIT_RANDOM = 1
CREDIT_STALL = 2
CREDIT_HOLD = 3

RESET_CORE = 1
RESET_RING = 2
RESET_BOTH = 3
RESET_CORE_CYCLES = 64
RESET_RING_CYCLES = 8

RING_WR_KEY = 1
RING_WR_CTX = 2
RING_WR_RPL = 3
RING_INSERT = 4
RING_DELETE = 5
RING_RD_REQ = 6
RING_RD_DATA = 7
RING_WR_SCI = 8
RING_NONE = 0
RING_ACCEPTED = 1
RING_BUSY = 2
RING_ERROR = 3
REASON_BADOP = 4

TABLE_KEY = 0
TABLE_CONTEXT = 1
TABLE_REPLAY = 2
TABLE_WAY1 = 4
TABLE_COUNTERS = 5
TABLE_RESULT = 6

# read-back layout: word n of RD_DATA holds bits [255-32n:224-32n]
RESULT_WORD = 7
RESULT_BUSY_BIT = 31
RESULT_CODE_BIT = 0
RESULT_RESET_BIT = 30
CLEAR_CYCLES = 300
COUNTER_WORDS = (7, 6, 5, 4)

RING_DATA_WORDS = {RING_WR_KEY: 8, RING_WR_CTX: 8, RING_WR_RPL: 4, RING_INSERT: 3, RING_DELETE: 3,
                   RING_RD_REQ: 0, RING_RD_DATA: 8, RING_WR_SCI: 2}


def words_of(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def pack_little(data):
    padded = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def ring_header(opcode, index=0, hops=0, done=0, table=0):
    return (opcode << 28) | (hops << 24) | (done << 23) | (table << 9) | index


class Script:
    def __init__(self, name, seed):
        self.name = name
        self.words = []
        self.model = m.LetabaModel()
        self.random = random.Random(seed)
        self.frames = 0
        self.phases = 0
        self.race_frames = 0

    def emit(self, *values):
        for value in values:
            assert 0 <= value < (1 << 32), value
            self.words.append(value)

    def phase(self):
        self.phases += 1
        self.emit((OP_PHASE << 24) | self.phases)

    # traffic
    def frame(self, port, data, mac_error=False, measure=False, expect=None, delay=0, race=False):
        result = self.model.process(port, data, mac_error)
        if expect is not None:
            assert result.status == expect, (self.name, self.frames, result.status, expect)
        assert 1 <= len(data) <= m.MAX_FRAME_BYTES and 0 <= delay < 256
        out = result.data if result.check_data else b""
        if result.check_data:
            assert len(out) >= 1, "an empty frame has no fabric beat"
        if race:
            # the bench takes GOOD or REPLAY_FAIL and counts them itself
            assert result.status in (m.STATUS_GOOD, m.STATUS_REPLAY_FAIL)
            self.model.counters[port]["good" if result.status == m.STATUS_GOOD else "replay_fail"] -= 1
            self.race_frames += 1
        self.emit((OP_FRAME << 24) | (port << 22) | (int(mac_error) << 21) | (int(result.check_data) << 20)
                  | (result.status << 17) | (int(measure) << 16) | (int(race) << 15) | delay)
        self.emit((result.blocks << 16) | len(data), len(out))
        self.emit(*pack_little(data))
        self.emit(*pack_little(out))
        self.frames += 1
        return result

    def race_check(self, good):
        # frames of one SA and PN on two ports: which one passes is free
        self.emit((OP_RACE << 24) | (good << 12) | self.race_frames)
        self.race_frames = 0

    def wait_idle(self, cycles=0):
        self.emit((OP_WAIT_IDLE << 24) | cycles)

    def wait_cycles(self, cycles):
        self.emit((OP_WAIT_CYCLES << 24) | cycles)

    def wait_beats(self, port, beats):
        self.emit((OP_WAIT_BEATS << 24) | (port << 22) | beats)

    def mode(self, mac, credit):
        self.emit((OP_MODE << 24) | (mac << 20) | (credit << 16))

    # ring
    def ring(self, message, status=RING_ACCEPTED, retry=True, reason=0, expected=None, mask=None):
        header = message[0]
        opcode = header >> 28
        hops = (header >> 24) & 15
        done = (header >> 23) & 1
        read_unknown = expected is None
        if expected is None:
            expected = list(message)
            if not done and hops:
                expected[0] = header - (1 << 24)
            elif not done:
                expected[0] = header | (1 << 23)
                expected[-1] = (status << 30) | (reason if status == RING_ERROR else 0)
        if mask is None:
            mask = [0xFFFFFFFF] * len(message)
            if not done and not hops and read_unknown:
                if opcode == RING_RD_DATA:
                    for i in range(1, len(message) - 1):
                        mask[i] = 0
        if done or hops:
            status = RING_ACCEPTED
        self.emit((OP_RING << 24) | (int(retry) << 23) | (status << 20) | (reason << 16) | len(message))
        self.emit(*message)
        self.emit(*expected)
        self.emit(*mask)

    def ring_write(self, opcode, index, data_words, **options):
        assert len(data_words) == RING_DATA_WORDS[opcode]
        self.ring([ring_header(opcode, index)] + list(data_words) + [0], **options)

    # the bench polls and reads counters through the read buffer, so its contents are lost
    def poll_result(self, code):
        self.emit((OP_POLL_RESULT << 24) | code,
                  (RESULT_WORD << 24) | (RESULT_BUSY_BIT << 8) | RESULT_CODE_BIT)
        self.model.read_buffer = None

    def read_table(self, table, index, words, mask=None):
        self.ring([ring_header(RING_RD_REQ, index, table=table), 0])
        self.model.read_request(words, mask)
        self.read_data()

    def read_data(self):
        words, mask = self.model.read_buffer
        expected = [ring_header(RING_RD_DATA, done=1)] + list(words) + [RING_ACCEPTED << 30]
        masks = None if mask is None else [0xFFFFFFFF] + list(mask) + [0xFFFFFFFF]
        self.ring([ring_header(RING_RD_DATA)] + [0] * 8 + [0], expected=expected, mask=masks)

    def reset_seen(self, seen):
        # every write is BUSY after rst_n until the last-result word has been read
        word = [0] * 8
        mask = [0] * 8
        if seen is not None:
            word[RESULT_WORD] = int(seen) << RESULT_RESET_BIT
            mask[RESULT_WORD] = 1 << RESULT_RESET_BIT
        self.read_table(TABLE_RESULT, 0, word, mask)

    def counters(self, port):
        values = self.model.counters[port]
        self.model.read_buffer = None
        self.emit((OP_COUNTERS << 24) | port)
        self.emit(*(values[name] & 0xFFFFFFFF for name in m.COUNTER_NAMES))
        self.emit((COUNTER_WORDS[0] << 12) | (COUNTER_WORDS[1] << 8) | (COUNTER_WORDS[2] << 4) | COUNTER_WORDS[3])
        self.emit(self.model.either[port])

    def insert_words(self, sa):
        kind, an, value = sa.lookup_key
        return [(kind << 30) | (an << 28) | sa.flags, value >> 32, value & 0xFFFFFFFF]

    def install(self, sa, poll=True, expect=m.RESULT_OK):
        self.ring_write(RING_WR_KEY, sa.index, words_of(sa.key))
        self.ring_write(RING_WR_CTX, sa.index, words_of(sa.context_word()))
        self.ring_write(RING_WR_RPL, sa.index, words_of(sa.replay_word()))
        self.ring_write(RING_INSERT, sa.index, self.insert_words(sa))
        result = self.model.install(sa)
        assert result == expect, (self.name, sa.index, result)
        if poll:
            self.poll_result(result)

    def delete(self, sa, poll=True):
        self.ring_write(RING_DELETE, sa.index, self.insert_words(sa))
        result = self.model.remove(sa)
        if poll:
            self.poll_result(result)
        return result

    def set_sci(self, port, sci):
        self.ring_write(RING_WR_SCI, port, [sci >> 32, sci & 0xFFFFFFFF])
        self.model.sci_registers[port] = sci

    # resets and clocks
    def reset(self, which, length=None, phase=0, delay=0, background=False):
        if length is None:
            length = RESET_RING_CYCLES if which == RESET_RING else RESET_CORE_CYCLES
        self.emit((OP_RESET << 24) | (which << 22) | (phase << 20) | (int(background) << 19) | length, delay)
        if which & RESET_CORE:
            self.model.reset()
        if which & RESET_RING:
            self.model.ring_reset()

    def wait_reset(self, cycles=0, ring_cycles=1):
        self.emit((OP_WAIT_RESET << 24) | (ring_cycles << 16) | cycles)

    def scan(self, cycles, sync=False):
        self.emit((OP_SCAN << 24) | (int(sync) << 16) | cycles)

    def scan_reset(self, scan_cycles):
        self.emit((OP_SCAN_RESET << 24) | scan_cycles)
        self.model.reset()

    def div_sync(self):
        self.emit(OP_DIV_SYNC << 24)

    def write(self):
        self.emit(OP_END << 24)
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py\n")
            handle.write("".join("%08x\n" % word for word in self.words))
        return path, len(self.words)


# security associations and frames

def random_key(generator):
    return generator.randbytes(32)


def macsec_sa(generator, index, extended=False, an=None, sci=None, next_pn=1):
    return m.SecurityAssociation(
        index=index, kind=m.KIND_MACSEC, key=random_key(generator),
        an=generator.randrange(4) if an is None else an,
        sci=generator.getrandbits(64) if sci is None else sci,
        extended=extended, ssci=generator.getrandbits(32), salt=generator.randbytes(12),
        next_pn=next_pn)


def esp_sa(generator, index, extended=False, udp=False, spi=None, next_pn=1):
    return m.SecurityAssociation(
        index=index, kind=m.KIND_ESP, key=random_key(generator),
        spi=generator.getrandbits(32) | 0x100 if spi is None else spi,
        extended=extended, udp=udp, salt=generator.randbytes(4) + bytes(8), next_pn=next_pn)


def station(port, number=0):
    return 0x0200_0000_0000 | (port << 8) | number


def peer(port):
    return 0x0000_5E00_5300 | port


class Traffic:
    def __init__(self, script, port, sa, sci_mode="sci", ip_version=4, vlan=None, ip_options=0):
        self.script = script
        self.port = port
        self.sa = sa
        self.sci_mode = sci_mode
        self.ip_version = ip_version
        self.vlan = vlan
        self.ip_options = ip_options
        self.pn = sa.next_pn if sa.next_pn else 1

    def header_bytes(self):
        if self.sa.kind == m.KIND_ESP:
            size = 14 + (4 if self.vlan is not None else 0)
            size += 20 + 4 * self.ip_options if self.ip_version == 4 else 40
            size += 8 if self.sa.udp else 0
            return size + 16 + 2 + 16
        return 12 + (16 if self.sci_mode == "sci" else 8) + 16

    def build(self, payload_bytes, pn=None, pad=None):
        generator = self.script.random
        if pn is None:
            pn = self.pn
            self.pn += 1
        payload = generator.randbytes(payload_bytes)
        source = self.sa.sci >> 16 if self.sci_mode == "es" else peer(self.port)
        if self.sa.kind == m.KIND_ESP:
            if pad is None:
                pad = (-(payload_bytes + 2)) % 4
            return m.esp_frame(self.sa, pn, payload, pad, generator.randbytes(8), station(self.port),
                               peer(self.port), ip_version=self.ip_version, udp=self.sa.udp,
                               vlan=self.vlan, ip_options=self.ip_options)
        return m.macsec_frame(self.sa, pn, payload, station(self.port), source, sci_mode=self.sci_mode)

    def sized(self, frame_bytes, **options):
        payload = max(1, frame_bytes - self.header_bytes())
        if self.sa.kind == m.KIND_ESP:
            payload -= (-(payload + 2)) % 4
            payload = max(payload, 2)
        return self.build(payload, **options)

    def send(self, payload_bytes, expect=m.STATUS_GOOD, **options):
        frame = self.build(payload_bytes, **options)
        return self.script.frame(self.port, frame, expect=expect)


def clear_frame(generator, port, size, ethertype=0x0806):
    body = generator.randbytes(size - 14)
    return m.mac_address(station(port)) + m.mac_address(peer(port)) + ethertype.to_bytes(2, "big") + body


def start(script):
    script.phase()
    script.mode(MAC_RANDOM, CREDIT_RANDOM)
    script.wait_cycles(CLEAR_CYCLES)
    script.reset_seen(None)


# runs

WORKLOAD_BLOCKS = 600
WORKLOAD_REPEATS = 5


def payload_for_blocks(flow, blocks, generator):
    # the ciphertext of an ESP frame is the payload and two trailer bytes, with no padding
    if flow.sa.kind == m.KIND_ESP:
        return generator.randrange(16 * (blocks - 2) + 4, 16 * (blocks - 1) + 1, 4) - 2
    return generator.randint(16 * (blocks - 2) + 1, 16 * (blocks - 1))


def sized_payload(flow, size):
    payload = max(1, size - flow.header_bytes())
    if flow.sa.kind == m.KIND_ESP:
        payload -= (-(payload + 2)) % 4
        payload = max(payload, 2)
    return payload


def frame_blocks(flow, payload):
    if flow.sa.kind == m.KIND_ESP:
        return m.aes_blocks(payload + 2 + (-(payload + 2)) % 4)
    return m.aes_blocks(payload)


def workload_sequence(flow, generator, first, shortest):
    # lengths of one repetition, filled up to exactly WORKLOAD_BLOCKS
    header = flow.header_bytes()
    largest = frame_blocks(flow, sized_payload(flow, 1518))
    payloads = [sized_payload(flow, size) for size in first]
    remaining = WORKLOAD_BLOCKS - sum(frame_blocks(flow, payload) for payload in payloads)
    while remaining > 2 * largest:
        payloads.append(sized_payload(flow, generator.randint(shortest, 1518)))
        remaining -= frame_blocks(flow, payloads[-1])
    for blocks in [remaining // 2, remaining - remaining // 2]:
        payloads.append(payload_for_blocks(flow, blocks, generator))
    for payload in payloads:
        assert shortest <= header + payload <= 1518, (flow.port, header + payload)
    assert sum(frame_blocks(flow, payload) for payload in payloads) == WORKLOAD_BLOCKS
    rest = payloads[len(first):]
    generator.shuffle(rest)
    return payloads[:len(first)] + rest


def workload_traffic(script, generator):
    sas = [macsec_sa(generator, 10, extended=False), macsec_sa(generator, 11, extended=True),
           esp_sa(generator, 12, extended=True), esp_sa(generator, 13, udp=True)]
    flows = [Traffic(script, 0, sas[0]), Traffic(script, 1, sas[1], sci_mode="es"),
             Traffic(script, 2, sas[2]), Traffic(script, 3, sas[3], ip_version=6)]
    sas[1].sci = (peer(1) << 16) | 1
    for sa in sas:
        script.install(sa)

    # Every measured frame must be limited by the AES engine, not by the MAC stream at
    # 8 bytes a clk_q cycle. A 60-byte MACsec frame (64 on the wire) needs 8 beats, 32
    # clk_core cycles, for its 2 blocks, and ESP frames under about 130 (IPv4) or 190
    # bytes (IPv6 and UDP) are header-bound the same way, so they stay out of the mean.
    shortest = [61, 61, 130, 190]
    first = [[61, 64, 70, 76, 1518, 61, 90, 61], [61, 1518], [130, 1518], [190, 1518]]
    sequences = [workload_sequence(flow, generator, first[flow.port], shortest[flow.port]) for flow in flows]

    # An ESP frame ends up to about 80 cycles after its last block, by its length and by the
    # frames of the other ports on the fabric. Each port repeats one sequence of lengths, and
    # the four sequences hold the same number of blocks, so from the second repetition on the
    # traffic of all four ports repeats with one period. The measured frames run from the first
    # frame of the second repetition to the first of the last, and the last repetition is sent
    # whole, so both ends see the same frame under the same traffic and their latencies cancel.
    for repeat in range(WORKLOAD_REPEATS):
        for number in range(max(len(sequence) for sequence in sequences)):
            for flow in flows:
                sequence = sequences[flow.port]
                if number >= len(sequence):
                    continue
                measure = 0 < repeat < WORKLOAD_REPEATS - 1 or (repeat == WORKLOAD_REPEATS - 1 and number == 0)
                frame = flow.build(sequence[number])
                result = script.frame(flow.port, frame, measure=measure, expect=m.STATUS_GOOD)
                assert result.blocks == frame_blocks(flow, sequence[number]), (flow.port, len(frame))
                assert 4 * ((len(frame) + 7) // 8) <= 14 * result.blocks, (flow.port, len(frame))
    return flows


def installed_flows(script, sas):
    # one SA a port, installed in port order, and a flow of each
    for sa in sas:
        script.install(sa)
    return [Traffic(script, port, sa) for port, sa in enumerate(sas)]

def generate_workload():
    script = Script("workload", 101)
    generator = script.random
    start(script)
    script.mode(MAC_SATURATED, CREDIT_FAST)
    workload_traffic(script, generator)
    script.wait_idle(100)
    for port in range(4):
        script.counters(port)
    return script


# Four ESP ports, each a sequence in which a short frame follows a longer one: the realigner then
# holds the ends of several frames of its port while the merger serves the other ports' frame
# ends, and its end queue must not stop the words of the next frame (Throughput).
ESP_END_SEQUENCE = [138, 1410, 1518, 1102, 958, 450]
ESP_END_REPEATS = 4


def generate_workload_esp():
    script = Script("workload_esp", 111)
    generator = script.random
    start(script)
    script.mode(MAC_SATURATED, CREDIT_FAST)
    flows = installed_flows(script, [esp_sa(generator, 30 + port, extended=port % 2 == 1) for port in range(4)])
    payloads = [sized_payload(flows[0], size) for size in ESP_END_SEQUENCE]
    assert [frame_blocks(flows[0], payload) for payload in payloads] == [6, 85, 92, 66, 57, 25]
    # measured from the end of the first frame of the second pass to that of the last pass
    for repeat in range(ESP_END_REPEATS):
        for number, payload in enumerate(payloads):
            for flow in flows:
                measure = 0 < repeat < ESP_END_REPEATS - 1 or (repeat == ESP_END_REPEATS - 1 and number == 0)
                frame = flow.build(payload)
                assert len(frame) == ESP_END_SEQUENCE[number], (flow.port, len(frame))
                result = script.frame(flow.port, frame, measure=measure, expect=m.STATUS_GOOD)
                assert result.blocks == frame_blocks(flow, payload), (flow.port, len(frame))
    script.wait_idle(100)
    for port in range(4):
        script.counters(port)
    return script


def generate_line_rate():
    script = Script("line_rate", 102)
    generator = script.random
    start(script)
    script.mode(MAC_LINE_RATE, CREDIT_FAST)
    flows = installed_flows(script, [macsec_sa(generator, 20 + port, extended=port % 2 == 1) for port in range(4)])
    for number in range(90):
        for flow in flows:
            size = 60 if number < 60 else generator.choice((60, 61, 127, 128, 600, 1518))
            script.frame(flow.port, flow.sized(size), expect=m.STATUS_GOOD)
    script.wait_idle(100)
    return script


def generate_macsec():
    script = Script("macsec", 103)
    generator = script.random
    start(script)
    point_sci = [generator.getrandbits(64) for _ in range(4)]
    for port in range(4):
        script.set_sci(port, point_sci[port])

    flows = []
    index = 40
    for port in range(4):
        for extended in (False, True):
            for mode in ("sci", "es", "none"):
                if mode == "es":
                    sci = (peer(port) << 16) | 1
                elif mode == "none":
                    sci = point_sci[port]
                else:
                    sci = None
                an = (port + index) % 4
                # point-to-point sas of one port share the sci register, so each needs its own an
                if mode == "none":
                    an = 1 if extended else 2
                sa = macsec_sa(generator, index, extended=extended, an=an, sci=sci,
                               next_pn=(1 << 32) - 3 if extended else 1)
                script.install(sa, poll=(index % 5 == 0))
                flows.append(Traffic(script, port, sa, sci_mode=mode))
                index += 1
    script.poll_result(m.RESULT_OK)

    for length in list(range(1, 50)) + [63, 64, 65, 79, 80, 81, 95, 96, 97, 200, 255, 256, 257, 1000, 1470]:
        for flow in flows:
            if generator.random() < 0.3:
                flow.send(length)
    script.wait_idle(50)

    # one sa on two ports in turn
    shared = flows[0]
    for port in (1, 2, 3, 0):
        frame = shared.build(generator.randint(1, 200))
        script.frame(port, frame, expect=m.STATUS_GOOD)
        script.wait_idle()

    script.mode(MAC_SATURATED, CREDIT_STALL)
    for _ in range(12):
        for flow in flows:
            flow.send(generator.randint(1, 300))
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)

    # a short secure data length padded to the minimum frame, and the longest frame
    for flow in flows[::5]:
        for payload in (1, 10, 47):
            frame = flow.build(payload)
            assert frame[15] == payload
            script.frame(flow.port, frame + generator.randbytes(max(1, 60 - len(frame))), expect=m.STATUS_GOOD)
        frame = flow.build(20)
        script.frame(flow.port, frame[:-1] + bytes(3), expect=m.STATUS_ICV_FAIL)
        script.frame(flow.port, frame[:-2], expect=m.STATUS_MALFORMED)
        script.frame(flow.port, flow.sized(m.MAX_FRAME_BYTES), expect=m.STATUS_GOOD)
    script.wait_idle()

    # SL byte bits 7:6 set, with the ICV that GCM gives over that SecTAG
    script.mode(MAC_RANDOM, CREDIT_RANDOM)
    for flow in flows[0], flows[9], flows[12], flows[21]:
        assert flow.sci_mode == "sci"
        for bits in (0x40, 0x80, 0xC0):
            for payload in (20, 100):
                frame = m.macsec_frame(flow.sa, flow.pn, generator.randbytes(payload), station(flow.port),
                                       peer(flow.port), sl_extra=bits)
                script.frame(flow.port, frame, expect=m.STATUS_MALFORMED)
        flow.send(30)

    # frames of a missing SA cut short of one byte of secure data and the ICV
    stranger = macsec_sa(generator, 300)
    end_station = macsec_sa(generator, 301, sci=(station(3, 0xAB) << 16) | 1)
    for port, sa, mode in ((1, stranger, "sci"), (2, end_station, "es")):
        frame = Traffic(script, port, sa, sci_mode=mode).build(60)
        header = 12 + (16 if mode == "sci" else 8)
        assert frame[15] == 0
        for extra in (16, 15, 8, 1):
            script.frame(port, frame[:header + extra], expect=m.STATUS_MALFORMED)
        script.frame(port, frame[:header + 17], expect=m.STATUS_NOSA)
        script.frame(port, frame, expect=m.STATUS_NOSA)
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)
    return script


def generate_esp():
    script = Script("esp", 104)
    generator = script.random
    start(script)
    shapes = [
        dict(ip_version=4), dict(ip_version=4, udp=True), dict(ip_version=6), dict(ip_version=6, udp=True),
        dict(ip_version=4, vlan=0x123), dict(ip_version=4, ip_options=3), dict(ip_version=6, vlan=7),
        dict(ip_version=4, udp=True, vlan=9, ip_options=1)]
    flows = []
    for number, shape in enumerate(shapes):
        extended = number % 2 == 1
        sa = esp_sa(generator, 100 + number, extended=extended, udp=shape.pop("udp", False),
                    next_pn=(1 << 32) - 2 if extended else 1)
        script.install(sa, poll=number == 0)
        flows.append(Traffic(script, number % 4, sa, **shape))
    script.poll_result(m.RESULT_OK)

    # padding of 0, 254 and 255 bytes at every alignment of the tail
    for pad in (0, 254, 255):
        for payload in range(17, 33):
            for flow in flows[:4]:
                flow.send(payload, pad=pad)
            flow = flows[4 + payload % 4]
            flow.send(payload + 100, pad=pad)
    script.wait_idle()

    for length in list(range(1, 40)) + [100, 255, 256, 1000, 1400]:
        flow = flows[length % len(flows)]
        flow.send(length, pad=generator.choice((0, 1, 2, 3, 15, 16)))
    script.wait_idle()

    # udp 4500 with a zero marker, other udp ports and other protocols are clear
    sa = flows[1].sa
    packet = m.esp_frame(sa, 99, b"abc", 1, bytes(8), station(1), peer(1), udp=True, destination_port=4501)
    script.frame(1, packet, expect=m.STATUS_CLEAR)
    marker = bytearray(m.esp_frame(sa, 99, b"abc", 1, bytes(8), station(1), peer(1), udp=True))
    marker[42:46] = bytes(4)
    script.frame(1, bytes(marker), expect=m.STATUS_CLEAR)
    tcp = bytearray(m.esp_frame(flows[0].sa, 99, b"abc", 1, bytes(8), station(0), peer(0)))
    tcp[23] = 6
    script.frame(0, bytes(tcp), expect=m.STATUS_CLEAR)
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)

    # no payload data at all, and the longest frame
    for flow in flows[:4]:
        script.frame(flow.port, flow.build(0, pad=2), expect=m.STATUS_MALFORMED)
        script.frame(flow.port, flow.sized(m.MAX_FRAME_BYTES), expect=m.STATUS_GOOD)
    script.wait_idle()

    # 1 byte of ciphertext with its own ICV, twice, then with a wrong one: the replay
    # word must stay as written
    short = esp_sa(generator, 9, next_pn=0)
    script.install(short)
    stranger = esp_sa(generator, 301)
    shapes = [dict(ip_version=4), dict(ip_version=6), dict(vlan=0x123), dict(udp=True)]
    for port, shape in enumerate(shapes):
        frame = m.esp_frame(short, 10, generator.randbytes(1), 0, generator.randbytes(8), station(port),
                            peer(port), trailer=False, **shape)
        script.frame(port, frame, expect=m.STATUS_MALFORMED)
        script.frame(port, frame, expect=m.STATUS_MALFORMED)
        script.wait_idle()
        script.read_table(TABLE_REPLAY, short.index, [0] * 4 + words_of(short.replay_word()))
        wrong = bytearray(frame)
        wrong[-1] ^= 0x20
        script.frame(port, bytes(wrong), expect=m.STATUS_MALFORMED)

        # a missing SA is looked up first, so the same frame is NOSA
        frame = m.esp_frame(stranger, 10, generator.randbytes(1), 0, generator.randbytes(8), station(port),
                            peer(port), trailer=False, **shape)
        script.frame(port, frame, expect=m.STATUS_NOSA)
    script.wait_idle()
    script.read_table(TABLE_REPLAY, short.index, [0] * 4 + words_of(short.replay_word()))
    frame = m.esp_frame(short, 10, generator.randbytes(20), 2, generator.randbytes(8), station(0), peer(0))
    script.frame(0, frame, expect=m.STATUS_GOOD)
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)
    return script


def generate_errors():
    script = Script("errors", 105)
    generator = script.random
    start(script)
    macsec = macsec_sa(generator, 200)
    xpn = macsec_sa(generator, 201, extended=True, next_pn=1 << 33)
    esp = esp_sa(generator, 202)
    esn = esp_sa(generator, 203, extended=True, udp=True, next_pn=(5 << 32) + 100)
    for sa in (macsec, xpn, esp, esn):
        script.install(sa)
    flows = [Traffic(script, 0, macsec), Traffic(script, 1, xpn), Traffic(script, 2, esp),
             Traffic(script, 3, esn, ip_version=6)]

    for round_number in range(3):
        for flow in flows:
            port = flow.port

            # lookup miss
            stranger = macsec_sa(generator, 300) if flow.sa.kind == m.KIND_MACSEC else esp_sa(generator, 300)
            stranger.extended = flow.sa.extended
            other = Traffic(script, port, stranger, ip_version=flow.ip_version)
            script.frame(port, other.build(generator.randint(1, 120)), expect=m.STATUS_NOSA)

            # icv failures: a flipped icv bit, then a flipped payload bit
            frame = bytearray(flow.build(generator.randint(20, 200)))
            frame[-1 - generator.randrange(16)] ^= 1 << generator.randrange(8)
            script.frame(port, bytes(frame), expect=m.STATUS_ICV_FAIL)
            frame = bytearray(flow.build(generator.randint(40, 200), pad=0) if flow.sa.kind == m.KIND_ESP
                              else flow.build(generator.randint(40, 200)))
            frame[-40] ^= 0x10
            script.frame(port, bytes(frame), expect=m.STATUS_ICV_FAIL)

            # replay: a duplicate and a good frame after it
            duplicate = flow.build(generator.randint(1, 100))
            script.frame(port, duplicate, expect=m.STATUS_GOOD)
            script.frame(port, duplicate, expect=m.STATUS_REPLAY_FAIL)
            flow.send(generator.randint(1, 60))

            # mac error on protected and clear frames
            script.frame(port, flow.build(generator.randint(1, 300)), mac_error=True, expect=m.STATUS_MAC_ERROR)
            script.frame(port, clear_frame(generator, port, 80), mac_error=True, expect=m.STATUS_MAC_ERROR)
            flow.send(generator.randint(1, 60))

            # clear frames
            for size in (60, 61, 64, 333):
                script.frame(port, clear_frame(generator, port, size, ethertype=0x0806), expect=m.STATUS_CLEAR)
            vlan = bytearray(clear_frame(generator, port, 90, ethertype=0x8100))
            vlan[16:18] = (0x0806).to_bytes(2, "big")
            script.frame(port, bytes(vlan), expect=m.STATUS_CLEAR)
            ipv4 = bytearray(flow.build(30) if flow.sa.kind == m.KIND_ESP and flow.ip_version == 4
                             else m.esp_frame(esp, 5, b"x" * 30, 0, bytes(8), 1, 2))
            ipv4[23] = 17
            ipv4[36:38] = (53).to_bytes(2, "big")
            script.frame(port, bytes(ipv4), expect=m.STATUS_CLEAR)

            # truncated and malformed frames
            good = flow.build(generator.randint(20, 80))
            if flow.sa.kind == m.KIND_MACSEC:
                script.frame(port, good[:28 + 15], expect=m.STATUS_MALFORMED)
                script.frame(port, good[:22], expect=m.STATUS_MALFORMED)
                bad = bytearray(good)
                bad[14] |= 0x80
                script.frame(port, bytes(bad), expect=m.STATUS_MALFORMED)
                for bit in (0x08, 0x04):
                    bad = bytearray(good)
                    bad[14] &= ~bit & 0xFF
                    script.frame(port, bytes(bad), expect=m.STATUS_MALFORMED)
            else:
                outer = flow.header_bytes() - 34
                script.frame(port, good[:outer + 12], expect=m.STATUS_MALFORMED)
                script.frame(port, good[:outer + 26], expect=m.STATUS_MALFORMED)
            flow.send(generator.randint(1, 60))
        script.wait_idle()

    # pn 0 never passes, for MACsec and ESP
    script.frame(0, flows[0].build(10, pn=0), expect=m.STATUS_REPLAY_FAIL)
    script.frame(2, flows[2].build(10, pn=0), expect=m.STATUS_REPLAY_FAIL)

    # a tagged MACsec frame is not parsed as MACsec
    tagged = flows[0].build(30)
    script.frame(0, tagged[:12] + bytes([0x81, 0x00, 0x00, 0x05]) + tagged[12:], expect=m.STATUS_CLEAR)

    # an IPv4 EtherType with another version is clear, and an IHL under 5 is malformed
    for first, status in ((0x65, m.STATUS_CLEAR), (0x45, m.STATUS_GOOD), (0x44, m.STATUS_MALFORMED)):
        packet = bytearray(flows[2].build(24))
        packet[14] = first
        script.frame(2, bytes(packet), expect=status)

    # IPv6 with a next header other than ESP or UDP is clear
    packet = bytearray(flows[3].build(24))
    packet[20] = 6
    script.frame(3, bytes(packet), expect=m.STATUS_CLEAR)

    # runts, clear ones included
    for length in (1, 8, 14, 15):
        script.frame(1, clear_frame(generator, 1, 64)[:length], expect=m.STATUS_MALFORMED)
    script.wait_idle()

    # an ICV failure right behind a pass and behind a replay failure of its port
    script.mode(MAC_SATURATED, CREDIT_FAST)
    for flow in flows:
        for first in ("good", "duplicate"):
            frame = flow.build(generator.randint(1, 40))
            script.frame(flow.port, frame, expect=m.STATUS_GOOD)
            if first == "duplicate":
                script.frame(flow.port, frame, expect=m.STATUS_REPLAY_FAIL)
            bad = bytearray(flow.build(generator.randint(1, 40)))
            bad[-3] ^= 0x40
            script.frame(flow.port, bytes(bad), expect=m.STATUS_ICV_FAIL)
    script.wait_idle()

    # runts and clear frames queue behind a 1,522-byte frame on every port, then finish
    # back to back, so all four ports send bursts of records at once
    for flow in flows:
        script.frame(flow.port, flow.sized(1522), expect=m.STATUS_GOOD)
        for number in range(24):
            if number % 3 == 0:
                script.frame(flow.port, clear_frame(generator, flow.port, 60), expect=m.STATUS_CLEAR)
            elif number % 3 == 1:
                script.frame(flow.port, clear_frame(generator, flow.port, 60)[:1 + number % 15],
                             expect=m.STATUS_MALFORMED)
            else:
                script.frame(flow.port, flow.build(40)[:flow.header_bytes() - 20], expect=m.STATUS_MALFORMED)
        flow.send(30)
    script.wait_idle()
    script.mode(MAC_RANDOM, CREDIT_RANDOM)

    # frames that end inside an outer header
    end_station = Traffic(script, 0, macsec, sci_mode="es").build(40)
    cuts = [(0, flows[0].build(40), (10, 13)), (0, end_station, (17, 19)), (2, flows[2].build(40), (16, 20, 33, 45)),
            (3, flows[3].build(40), (40, 59, 61))]
    # and frames that end where the ciphertext starts, or one byte into it
    for flow in flows[2:]:
        cuts.append((flow.port, flow.build(40), (flow.header_bytes() - 18, flow.header_bytes() - 17)))
    vlan = m.esp_frame(esp, 7, b"vlan", 2, bytes(8), station(2), peer(2), vlan=3)
    options = m.esp_frame(esp, 7, b"options", 1, bytes(8), station(2), peer(2), ip_options=2)
    cuts += [(2, vlan, (15, 17, 37)), (2, options, (36, 41))]
    for port, frame, lengths in cuts:
        for length in lengths:
            script.frame(port, frame[:length], expect=m.STATUS_MALFORMED)

    # a pad length beyond the plaintext with a good ICV
    plaintext = generator.randbytes(10) + bytes([200, 4])
    header = esp.spi.to_bytes(4, "big") + flows[2].pn.to_bytes(4, "big")
    flows[2].pn += 1
    iv = generator.randbytes(8)
    ciphertext, icv = m.gcm_encrypt(esp.key, esp.esp_nonce(iv), header, plaintext)
    body = header + iv + ciphertext + icv
    frame = m.mac_address(station(2)) + m.mac_address(peer(2)) + bytes([8, 0]) + m.ipv4_header(len(body), 50) + body
    script.frame(2, frame, expect=m.STATUS_MALFORMED)
    flows[2].send(20)
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)

    # UDP 4500 payloads under 8 bytes are keepalives, and 8 bytes is a truncated ESP header
    for payload in (0, 2, 4, 7, 8):
        body = (4500).to_bytes(2, "big") * 2 + (8 + payload).to_bytes(2, "big") + bytes(2) + b"\x5a" * payload
        short = m.mac_address(station(2)) + m.mac_address(peer(2)) + bytes([8, 0]) + m.ipv4_header(len(body), 17) + body
        script.frame(2, short, expect=m.STATUS_CLEAR if payload < 8 else m.STATUS_MALFORMED)
    script.wait_idle()
    return script


def generate_replay():
    script = Script("replay", 106)
    generator = script.random
    start(script)
    xpn = macsec_sa(generator, 250, extended=True, next_pn=(1 << 32) - 40)
    esn = esp_sa(generator, 251, extended=True, next_pn=(7 << 32) - 40)
    plain = macsec_sa(generator, 252, next_pn=(1 << 32) - 40)
    for sa in (xpn, esn, plain):
        script.install(sa)
    flows = [Traffic(script, 0, xpn), Traffic(script, 2, esn)]

    for flow, late_port in ((flows[0], 1), (flows[1], 3)):
        base = flow.sa.next_pn
        held = []
        # frames across the 2^32 boundary of the pn, with losses
        for step in range(0, 80, 3):
            pn = base + step
            if step % 9 == 6:
                held.append(pn)
                continue
            script.frame(flow.port, flow.build(generator.randint(1, 90), pn=pn), expect=m.STATUS_GOOD)
        script.wait_idle()

        # late frames on a second port inside the window, then a duplicate
        for pn in held[-4:]:
            script.frame(late_port, flow.build(generator.randint(1, 90), pn=pn), expect=m.STATUS_GOOD)
            script.wait_idle()
        script.frame(late_port, flow.build(20, pn=held[-1]), expect=m.STATUS_REPLAY_FAIL)
        script.wait_idle()

        # a frame older than the window bottom gets the next high half and fails its icv
        script.frame(late_port, flow.build(20, pn=held[0]), expect=m.STATUS_ICV_FAIL)

        # a jump far ahead, then the old edge of the window
        top = flow.sa.next_pn + 1000
        script.frame(flow.port, flow.build(33, pn=top), expect=m.STATUS_GOOD)
        script.wait_idle()
        script.frame(flow.port, flow.build(33, pn=top - 63), expect=m.STATUS_GOOD)
        script.frame(flow.port, flow.build(33, pn=top - 64), expect=m.STATUS_ICV_FAIL)
        script.wait_idle()

    # one sa on all four ports at once with distinct pns, so the replay loop sees
    # back-to-back records of one index and every order of them passes
    script.mode(MAC_SATURATED, CREDIT_FAST)
    shared = Traffic(script, 0, xpn)
    for number in range(48):
        script.frame(number % 4, shared.build(1 + number % 3), expect=m.STATUS_GOOD)
    script.wait_idle()
    script.mode(MAC_RANDOM, CREDIT_RANDOM)

    # Two frames of one length and SA, started on two ports up to three clk_q cycles
    # apart, so their records reach the replay loop from the same cycle to a dozen apart.
    script.mode(MAC_SATURATED, CREDIT_FAST)
    near = [macsec_sa(generator, 300 + number, next_pn=1) for number in range(2)]
    for sa in near:
        script.install(sa)
    flows = [Traffic(script, 0, sa) for sa in near]
    for delay in range(4):
        for size in (20, 37, 64):
            # one PN on both ports, so one passes and the other is a duplicate
            frame = flows[0].build(size)
            script.frame(0, frame, race=True)
            script.frame(1 + delay % 3, frame, delay=delay, race=True)
            script.wait_idle()
            script.race_check(1)

            # two PNs of one SA, then two SAs of one bank, where both pass
            for first, second in ((flows[0], flows[0]), (flows[0], flows[1])):
                script.frame(2, first.build(size), expect=m.STATUS_GOOD)
                script.frame(3, second.build(size), delay=delay, expect=m.STATUS_GOOD)
                script.wait_idle()
                for sa in near:
                    script.read_table(TABLE_REPLAY, sa.index, [0] * 4 + words_of(sa.replay_word()))

    # PN 2 and PN 1 at once from a new window, both pass
    for delay in range(2):
        sa = near[1]
        sa.next_pn, sa.bitmap = 1, 0
        script.ring_write(RING_WR_RPL, sa.index, words_of(sa.replay_word()))
        script.frame(0, flows[1].build(24, pn=2), expect=m.STATUS_GOOD)
        script.frame(3, flows[1].build(24, pn=1), delay=delay, expect=m.STATUS_GOOD)
        script.wait_idle()
        assert (sa.next_pn, sa.bitmap) == (3, 3)
        script.read_table(TABLE_REPLAY, sa.index, [0] * 4 + words_of(sa.replay_word()))
    script.mode(MAC_RANDOM, CREDIT_RANDOM)

    # the replay words read back as the model has them
    for sa in (xpn, esn):
        script.ring([ring_header(RING_RD_REQ, sa.index, table=TABLE_REPLAY), 0])
        expected = [ring_header(RING_RD_DATA, done=1)] + [0] * 4 + words_of(sa.replay_word()) + [RING_ACCEPTED << 30]
        script.ring([ring_header(RING_RD_DATA)] + [0] * 8 + [0], expected=expected)

    # a plain gcm sa has a 32-bit pn
    flow = Traffic(script, 1, plain)
    for pn in ((1 << 32) - 40, (1 << 32) - 1, (1 << 32) - 2, (1 << 32) - 1):
        script.frame(1, flow.build(16, pn=pn))

    # a WR_RPL waits for the frame that holds its index, while the other ports write back
    script.wait_idle()
    script.mode(MAC_SATURATED, CREDIT_FAST)
    sas = [macsec_sa(generator, 260 + port) for port in range(4)]
    for sa in sas:
        script.install(sa)
    flows = [Traffic(script, port, sas[port]) for port in range(4)]
    for _ in range(3):
        script.frame(3, flows[3].sized(1518), expect=m.STATUS_GOOD)
        for _ in range(6):
            for flow in flows[:3]:
                flow.send(generator.randint(1, 40))
        sas[3].next_pn, sas[3].bitmap = flows[3].pn + 1000, 0
        flows[3].pn = sas[3].next_pn
        script.ring_write(RING_WR_RPL, sas[3].index, words_of(sas[3].replay_word()))
        script.wait_idle()
        script.read_table(TABLE_REPLAY, sas[3].index, [0] * 4 + words_of(sas[3].replay_word()))
        flows[3].send(20)
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)
    return script


def crowded_set(generator):
    # Keys confined to buckets a and b of way 0 and c and d of way 1, placed so that the
    # seventh key finds its four slots taken, no occupant with room in its other bucket,
    # and a path of two moves into d. The eighth fills d, and the ninth has no path.
    while True:
        rows = generator.sample(range(256), 4)
        if len({bin(row).count("1") % 2 for row in rows}) == 1:
            break
    a, b, c, d = rows
    pairs = [(a, c), (a, c), (b, d), (b, d), (b, c), (b, c), (a, c), (b, d), (a, c)]
    keys = []
    for row0, row1 in pairs:
        kind = generator.randrange(2)
        value = generator.getrandbits(32 if kind == m.KIND_ESP else 64)
        key = (kind, 0 if kind == m.KIND_ESP else generator.randrange(4), value)
        keys.append(m.steer(key, row0, row1))
    return keys[:8], keys[8], 6


def sa_for_key(generator, index, key):
    kind, an, value = key
    if kind == m.KIND_ESP:
        return esp_sa(generator, index, extended=generator.random() < 0.5, spi=value)
    return macsec_sa(generator, index, extended=generator.random() < 0.5, an=an, sci=value)


def generate_install():
    script = Script("install", 107)
    generator = script.random
    start(script)

    # a crowded set of buckets: a two-level move under traffic, then FULL
    script.mode(MAC_SATURATED, CREDIT_FAST)
    keys, crowded_key, two_level = crowded_set(generator)
    assert two_level is not None
    crowded = [sa_for_key(generator, 480 + number, key) for number, key in enumerate(keys)]
    flows = {}
    for number, sa in enumerate(crowded):
        if number == two_level:
            # frames of every installed SA of the set, one of which moves, run through the INSERT
            for round_number in range(28):
                for port in range(4):
                    victim = crowded[(round_number * 4 + port) % number]
                    flow = flows[victim.index]
                    script.frame(port, flow.build(20 + round_number % 8), expect=m.STATUS_GOOD)
        script.install(sa)
        assert number != two_level or script.model.table.last_moves == 2
        flows[sa.index] = Traffic(script, number % 4, sa)
    script.wait_idle()
    for number, sa in enumerate(crowded):
        flows[sa.index].send(30 + number)
    refused = sa_for_key(generator, 490, crowded_key)
    script.install(refused, expect=m.RESULT_FULL)
    script.wait_idle()
    for sa in crowded:
        assert script.delete(sa) == m.RESULT_OK

    # sas for the running traffic
    script.mode(MAC_RANDOM, CREDIT_RANDOM)
    traffic_sas = [macsec_sa(generator, port, extended=port % 2 == 0) for port in range(4)]
    for sa in traffic_sas:
        script.install(sa)
    flows = [Traffic(script, port, traffic_sas[port]) for port in range(4)]
    script.mode(MAC_LINE_RATE, CREDIT_RANDOM)
    for number in range(60):
        for flow in flows:
            flow.send(generator.randint(1, 400))

    # the other 508 keys at random in both kinds, each of which must fit
    others = []
    keys = {sa.lookup_key for sa in traffic_sas}
    for index in range(4, 512):
        while True:
            if generator.random() < 0.5:
                sa = macsec_sa(generator, index, extended=generator.random() < 0.5)
            else:
                sa = esp_sa(generator, index, extended=generator.random() < 0.5, udp=generator.random() < 0.3)
            if sa.lookup_key not in keys:
                break
        keys.add(sa.lookup_key)
        script.install(sa, poll=index % 64 == 0)
        others.append(sa)
    script.poll_result(m.RESULT_OK)
    script.wait_idle()

    # every sa is found
    script.mode(MAC_SATURATED, CREDIT_FAST)
    for number, sa in enumerate(others):
        port = number % 4
        flow = Traffic(script, port, sa)
        script.frame(port, flow.build(1 + number % 20), expect=m.STATUS_GOOD)
    script.wait_idle()

    # key read-back
    sa = others[100]
    script.read_table(TABLE_KEY, sa.index, words_of(sa.key))

    # lookup words of a key whose rows no move has touched
    table = script.model.table
    for sa in others[200:]:
        rows = [m.bucket(sa.lookup_key, way) for way in range(2)]
        if not any((way, rows[way]) in table.moved_rows for way in range(2)):
            break
    for way in range(2):
        word, mask = table.word(way, rows[way])
        script.read_table(3 + way, rows[way], words_of(word.to_bytes(32, "big")), words_of(mask.to_bytes(32, "big")))

    # exists, not found and a bad opcode
    script.ring_write(RING_INSERT, sa.index, script.insert_words(sa))
    script.poll_result(m.RESULT_EXISTS)
    ghost = esp_sa(generator, 5)
    script.ring_write(RING_DELETE, 5, script.insert_words(ghost))
    script.poll_result(m.RESULT_NOTFOUND)
    script.ring([ring_header(0xF, 3), 0], status=RING_ERROR, reason=REASON_BADOP, retry=False)
    script.ring([ring_header(RING_RD_REQ, 3, table=9), 0], status=RING_ERROR, reason=REASON_BADOP, retry=False)

    # messages for other nodes pass unchanged or with one hop less
    script.ring([ring_header(RING_WR_KEY, 9, hops=2)] + list(range(8)) + [0x1234])
    script.ring([ring_header(RING_WR_RPL, 9, done=1)] + [5, 6, 7, 8] + [0x40000000])

    # an executed message and a passing one in a single run of valid words
    sci = generator.getrandbits(64)
    first = [ring_header(RING_WR_SCI, 1), sci >> 32, sci & 0xFFFFFFFF, 0]
    second = [ring_header(RING_WR_KEY, 4, hops=3)] + list(range(10, 18)) + [0x40000000]
    expected = [first[0] | (1 << 23)] + first[1:3] + [RING_ACCEPTED << 30] + [second[0] - (1 << 24)] + second[1:]
    script.ring(first + second, expected=expected)
    script.model.sci_registers[1] = sci

    # index 37 reinstalled at PN 1 while a 1,522-byte frame of the old SA at a high PN is in flight
    script.mode(MAC_SATURATED, CREDIT_FAST)
    victim = others[33]
    assert victim.index == 37
    old = Traffic(script, 0, victim)
    script.frame(0, old.sized(1522, pn=0x7654_3210), expect=m.STATUS_GOOD)
    script.wait_beats(0, 20)
    script.delete(victim, poll=False)
    fresh = macsec_sa(generator, victim.index, extended=True, next_pn=1)
    script.ring_write(RING_WR_KEY, fresh.index, words_of(fresh.key))
    script.read_table(TABLE_RESULT, 0, [0] * 7 + [1 << RESULT_BUSY_BIT], [0] * 7 + [1 << RESULT_BUSY_BIT])
    script.ring_write(RING_WR_CTX, fresh.index, words_of(fresh.context_word()))
    script.ring_write(RING_WR_RPL, fresh.index, words_of(fresh.replay_word()))
    script.ring_write(RING_INSERT, fresh.index, script.insert_words(fresh))
    assert script.model.install(fresh) == m.RESULT_OK
    script.poll_result(m.RESULT_OK)
    script.frame(1, old.build(60), expect=m.STATUS_NOSA)
    fresh_flow = Traffic(script, 2, fresh)
    for _ in range(3):
        fresh_flow.send(100)
    script.wait_idle()
    script.read_table(TABLE_REPLAY, fresh.index, [0] * 4 + words_of(fresh.replay_word()))

    # a second ring write while one waits for its index answers busy
    held = others[40]
    flow = Traffic(script, 3, held)
    flow.send(1450)
    script.wait_beats(3, 20)
    held.key = random_key(generator)
    script.ring_write(RING_WR_KEY, held.index, words_of(held.key))

    # the last result shows the held write as busy, and other reads wait
    script.read_table(TABLE_RESULT, 0, [0] * 7 + [1 << 31])
    script.ring([ring_header(RING_RD_REQ, held.index, table=TABLE_KEY), 0], status=RING_BUSY, retry=False)
    spare = others[41]
    script.ring_write(RING_WR_RPL, spare.index, words_of(spare.replay_word()), status=RING_BUSY, retry=False)
    script.wait_idle(200)
    script.ring_write(RING_WR_CTX, held.index, words_of(held.context_word()))
    script.ring_write(RING_WR_RPL, spare.index, words_of(spare.replay_word()))
    flow.send(100)
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)

    # context and way 1 reads that wait behind port lookups and key distribution
    script.mode(MAC_SATURATED, CREDIT_FAST)
    readers = [sa for sa in others[300:]
               if not any((way, m.bucket(sa.lookup_key, way)) in table.moved_rows for way in range(2))]
    for sa in readers[:8]:
        for flow in flows:
            for _ in range(20):
                flow.send(generator.randint(1, 48))
        script.read_table(TABLE_CONTEXT, sa.index, words_of(sa.context_word()))
        row = m.bucket(sa.lookup_key, 1)
        word, mask = table.word(1, row)
        assert (word ^ table.word(0, row)[0]) & mask
        script.read_table(TABLE_WAY1, row, words_of(word.to_bytes(32, "big")), words_of(mask.to_bytes(32, "big")))
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)
    return script


# 40 ring_clk cycles
BUFFER_HOLD_CYCLES = 450


def generate_read_buffer():
    script = Script("read_buffer", 110)
    generator = script.random
    start(script)
    marked = [0xA000_0000 + number for number in range(8)]
    script.ring_write(RING_WR_KEY, 5, marked)
    script.poll_result(m.RESULT_OK)
    script.read_table(TABLE_KEY, 5, marked)

    # every write leaves the words of the last RD_REQ, at once and later
    def check():
        script.phase()
        script.read_data()
        script.wait_cycles(BUFFER_HOLD_CYCLES)
        script.read_data()

    sa = macsec_sa(generator, 6)
    for opcode, words in ((RING_WR_KEY, words_of(sa.key)), (RING_WR_CTX, words_of(sa.context_word())),
                          (RING_WR_RPL, words_of(sa.replay_word())), (RING_INSERT, script.insert_words(sa))):
        script.ring_write(opcode, sa.index, words)
        check()
    assert script.model.install(sa) == m.RESULT_OK
    script.poll_result(m.RESULT_OK)
    script.read_table(TABLE_CONTEXT, sa.index, words_of(sa.context_word()))
    script.delete(sa, poll=False)
    check()
    script.set_sci(2, generator.getrandbits(64))
    check()
    script.poll_result(m.RESULT_OK)

    # a write to the index of a frame in flight is held until the frame ends and then runs
    # during the repeated RD_DATA. each write stores the words the SA already has, and the
    # first RD_DATA moves 19 clk_core cycles later per step to hit a new point of the read.
    script.mode(MAC_SATURATED, CREDIT_FAST)
    held = macsec_sa(generator, 7)
    script.install(held)
    flow = Traffic(script, 1, held)
    for step in range(9):
        script.read_table(TABLE_KEY, 5, marked)
        script.phase()
        script.frame(1, flow.sized(1522), expect=m.STATUS_GOOD)
        script.wait_beats(1, 20)
        opcode = (RING_WR_KEY, RING_WR_CTX, RING_WR_RPL)[step % 3]
        words = {RING_WR_KEY: held.key, RING_WR_CTX: held.context_word(), RING_WR_RPL: held.replay_word()}[opcode]
        script.ring_write(opcode, held.index, words_of(words))
        script.wait_cycles(19 * step)
        for _ in range(12):
            script.read_data()
        script.wait_idle()
        script.read_data()
    flow.send(40)
    script.wait_idle(50)
    script.counters(1)
    return script


def reset_traffic(script, generator, flows, count):
    for _ in range(count):
        for flow in flows:
            flow.send(generator.randint(1, 500))


def generate_resets(name="resets", seed=108):
    script = Script(name, seed)
    generator = script.random

    def setup():
        sas = [macsec_sa(generator, 60 + port, extended=port == 1) if port < 2 else
               esp_sa(generator, 60 + port, extended=port == 3) for port in range(4)]
        for sa in sas:
            script.install(sa)
        return [Traffic(script, port, sas[port]) for port in range(4)]

    start(script)
    flows = setup()
    reset_traffic(script, generator, flows, 2)
    script.wait_idle()

    # rst_n alone mid-traffic, asserted and released in each cycle of a clk_q period
    for phase in range(4):
        script.phase()
        script.mode(MAC_SATURATED, CREDIT_RANDOM)
        reset_traffic(script, generator, flows, 6)
        script.wait_beats(phase, 30 + 7 * phase)
        # release phases 0, 1, 3 and 2 follow from these lengths
        script.reset(RESET_CORE, length=RESET_CORE_CYCLES + (0, 0, 1, 3)[phase], phase=phase)
        # an access waits at every port from the first cycle after the reset
        for port in range(4):
            script.frame(port, flows[port].build(40), expect=m.STATUS_NOSA)
        script.wait_reset()
        # the lookup clear after rst_n answers every ring write busy
        script.ring_write(RING_WR_RPL, 500, [0, 0, 0, 1], status=RING_BUSY, retry=False)
        script.wait_idle(CLEAR_CYCLES)
        script.ring_write(RING_WR_RPL, 500, [0, 0, 0, 1], status=RING_BUSY, retry=False)
        script.reset_seen(True)
        script.reset_seen(False)
        flows = setup()
        reset_traffic(script, generator, flows, 2)
        script.wait_idle()

    # rst_n while a write waits for the scoreboard and the next one is on the ring
    script.phase()
    script.mode(MAC_SATURATED, CREDIT_FAST)
    victim = flows[0].sa
    script.frame(0, flows[0].sized(1522), expect=m.STATUS_GOOD)
    script.wait_beats(0, 30)
    script.delete(victim, poll=False)
    replacement = macsec_sa(generator, victim.index)
    script.ring_write(RING_WR_KEY, victim.index, words_of(replacement.key))
    script.reset(RESET_CORE, delay=40, background=True)
    script.ring_write(RING_WR_RPL, victim.index, words_of(replacement.replay_word()), status=RING_BUSY, retry=False)
    script.ring_write(RING_INSERT, victim.index, script.insert_words(replacement), status=RING_BUSY, retry=False)
    script.wait_reset(CLEAR_CYCLES)
    script.ring_write(RING_INSERT, victim.index, script.insert_words(replacement), status=RING_BUSY, retry=False)
    script.ring_write(RING_WR_SCI, 3, [1, 2], status=RING_BUSY, retry=False)
    # reads are served, and the held key never landed
    script.read_table(TABLE_KEY, victim.index, words_of(victim.key))
    script.reset_seen(True)
    script.reset_seen(False)
    flows = setup()
    reset_traffic(script, generator, flows, 2)
    script.wait_idle()

    # rst_ring_n alone while the ring is idle, and a message in the first cycle out of reset
    script.phase()
    script.reset(RESET_RING)
    script.wait_reset()
    script.ring_write(RING_WR_SCI, 2, [0x0123_4567, 0x89AB_CDEF])
    script.model.sci_registers[2] = 0x0123_4567_89AB_CDEF

    # rst_ring_n alone mid-traffic and in the middle of a ring message
    script.phase()
    script.mode(MAC_RANDOM, CREDIT_RANDOM)
    reset_traffic(script, generator, flows, 6)
    script.wait_beats(0, 40)
    script.reset(RESET_RING, delay=30)
    spare = macsec_sa(generator, 70)
    script.ring_write(RING_WR_KEY, spare.index, words_of(spare.key), status=RING_NONE, retry=False)
    script.wait_reset()
    script.ring_write(RING_WR_KEY, spare.index, words_of(spare.key))

    # a message whose header arrives while the ring domain still leaves reset is passed on unchanged
    script.reset(RESET_RING)
    script.wait_reset(ring_cycles=0)
    script.ring_write(RING_WR_RPL, spare.index, [1, 2, 3, 4], status=RING_NONE, retry=False)
    script.install(spare)
    script.wait_idle()
    for port in range(4):
        script.counters(port)
    Traffic(script, 1, spare).send(50)
    script.wait_idle()

    # both resets together at their minimum lengths
    script.phase()
    reset_traffic(script, generator, flows, 4)
    script.wait_beats(2, 25)
    script.reset(RESET_BOTH, phase=1)
    for port in range(4):
        script.frame(port, clear_frame(generator, port, 64), expect=m.STATUS_CLEAR)
    script.wait_reset()
    script.wait_idle(CLEAR_CYCLES)
    script.reset_seen(None)
    flows = setup()
    reset_traffic(script, generator, flows, 2)
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)

    # rst_n while ESP end records wait behind a fabric without credits
    script.phase()
    script.mode(MAC_SATURATED, CREDIT_HOLD)
    script.frame(0, clear_frame(generator, 0, 1200), expect=m.STATUS_CLEAR)
    script.wait_cycles(800)
    for port in (2, 3):
        flows[port].send(150)
    script.wait_cycles(1500)
    script.reset(RESET_CORE)
    script.wait_reset(CLEAR_CYCLES)
    script.reset_seen(True)
    script.mode(MAC_SATURATED, CREDIT_FAST)
    flows = setup()
    for payload in (40, 300, 120):
        for port in (2, 3):
            flows[port].send(payload)
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)
    return script


def generate_divider():
    script = Script("divider", 109)
    generator = script.random
    start(script)
    sas = [macsec_sa(generator, 80 + port) for port in range(4)]
    for sa in sas:
        script.install(sa)
    flows = [Traffic(script, port, sas[port]) for port in range(4)]
    reset_traffic(script, generator, flows, 3)
    script.wait_idle()

    # a new sync pulse while idle moves every divider together
    for _ in range(3):
        script.wait_cycles(generator.randint(1, 9))
        script.div_sync()
        script.wait_cycles(20)
        reset_traffic(script, generator, flows, 2)
        script.wait_idle()

    # scan shift with random chain data, a sync pulse inside it, then a reset
    script.phase()
    script.scan(200, sync=True)
    script.reset(RESET_BOTH)
    script.wait_reset(CLEAR_CYCLES)
    script.reset_seen(None)
    sas = [macsec_sa(generator, 90 + port, extended=True) for port in range(4)]
    for sa in sas:
        script.install(sa)
    flows = [Traffic(script, port, sas[port]) for port in range(4)]
    reset_traffic(script, generator, flows, 3)
    script.wait_idle(50)

    # rst_n in scan mode, first with scan_clk stopped and then running
    script.phase()
    script.scan_reset(8)
    script.reset(RESET_CORE)
    script.wait_reset(CLEAR_CYCLES)
    script.reset_seen(True)
    sas = [esp_sa(generator, 94 + port) for port in range(4)]
    for sa in sas:
        script.install(sa)
    flows = [Traffic(script, port, sas[port]) for port in range(4)]
    reset_traffic(script, generator, flows, 2)
    script.wait_idle(50)
    for port in range(4):
        script.counters(port)
    return script


GENERATORS = [generate_workload, generate_workload_esp, generate_line_rate, generate_macsec, generate_esp, generate_errors,
              generate_replay, generate_install, generate_read_buffer, generate_resets, generate_divider]


def main():
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for generator in GENERATORS:
        script = generator()
        path, words = script.write()
        total += os.path.getsize(path)
        print("%-12s %7d words %5d frames" % (script.name, words, script.frames))
    print("total %.2f MB" % (total / 1e6))


if __name__ == "__main__":
    main()
