import collections

ID_VALUE = 0x44454D42
BINS = 1024
PAIRS = 512
BANDS = 4
EDGE_PAIRS = 32
FRAME_TIMEOUT = 512
BAND_LATENCY = 13
RESET_STAGES = 5
BAND_RESET_STAGES = 2
CFG_LATENCY = 2
CFG_STAGE_LATENCY = 1
FULL_CEILING = 0xFFF

RECIPROCAL = [(1 << 22) // (65 + i) for i in range(64)]

BSTATUS_SHORT = 1 << 0
BSTATUS_LONG = 1 << 1
BSTATUS_ODD = 1 << 2
BSTATUS_DISCARD = 1 << 3
BSTATUS_PARTIAL = 1 << 4
STATUS_MISALIGN = 1 << 0

BAND_BSTATUS = 0x000
BAND_CEILING = 0x001
BAND_CEILING_LIVE = 0x002
BAND_LOADED = 0x003
BAND_COMMIT = 0x00F
BAND_PROFILE = 0x100
BAND_COEF = 0x400

TOP_ID = 0x0000
TOP_REVISION = 0x0001
TOP_COMMIT = 0x0002
TOP_STATUS = 0x0003
TOP_SCRATCH = 0x0004
TOP_PROFILE_ALL = 0x0100
TOP_BAND_BASE = 0x1000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_complex(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_complex(real, imag):
    return (real & 0xFFFF) | (imag & 0xFFFF) << 16


def pack_lane(real, imag):
    return (real & 0x3FFFF) | (imag & 0x3FFFF) << 18


def unpack_lane(lane):
    return signed(lane, 18), signed(lane >> 18, 18)


def segment(bin_index, segments):
    return bin_index * segments // BINS


def sign(value):
    return -1 if value < 0 else 1


# limiter

def magnitude(real, imag):
    a, b = abs(real), abs(imag)
    return max(a, b) + min(a, b) // 2


def limit(real, imag, ceiling):
    a, b = abs(real), abs(imag)
    m = magnitude(real, imag)
    if m <= 16 * ceiling:
        return real, imag
    k = m.bit_length() - 1
    i = (m << 6 >> k) - 64
    scale = ceiling * RECIPROCAL[i] >> 12
    return sign(real) * (a * scale >> k), sign(imag) * (b * scale >> k)


# complex multiply

def round_product(value):
    return (value + (1 << 13)) >> 14


def saturate(value, bits=18):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def multiply(bin_value, coefficient):
    xr, xi = bin_value
    cr, ci = coefficient
    real = round_product(xr * cr - xi * ci)
    imag = round_product(xr * ci + xi * cr)
    return saturate(real), saturate(imag)


def process_bin(bin_word, coefficient_word, ceiling):
    if coefficient_word is None:
        return None
    limited = limit(*unpack_complex(coefficient_word), ceiling)
    return pack_lane(*multiply(unpack_complex(bin_word), limited))


BandOutputs = collections.namedtuple(
    "BandOutputs", "out_data out_valid out_sof cfg_ack cfg_rdata lanes")


# step() returns the outputs of the current cycle, then takes the edge at its
# end. a lane computed from a table word that was never written is None,
# because the SRAM content is unknown
class Band:

    def __init__(self, segments=None):
        self.segments = segments
        self.table = [[None] * PAIRS for _ in range(2)]
        self.lanes = (None, None)
        self.reset_tree = collections.deque([0] * BAND_RESET_STAGES, maxlen=BAND_RESET_STAGES)
        self.reset()

    def reset(self):
        self.active = 0
        self.loaded = [False] * PAIRS
        self.stage = None
        self.ceiling = FULL_CEILING
        self.ceiling_live = FULL_CEILING
        self.profile = [FULL_CEILING] * (self.segments or 0)
        self.profile_live = list(self.profile)
        self.commit_pending = False
        self.status = 0
        self.frame_open = False
        self.next_pair = 0
        self.quiet_cycles = 0
        self.recent_reads = collections.deque([False] * 3, maxlen=3)
        self.pipeline = [None] * BAND_LATENCY
        self.cfg_pipeline = [None] * CFG_LATENCY

    @property
    def loaded_count(self):
        return sum(self.loaded)

    def bstatus(self):
        return (self.status
                | self.commit_pending << 8
                | self.active << 9
                | self.frame_open << 10)

    def step(self, in_data=0, in_valid=0, in_sof=0, core_rst_n=1,
             cfg_req=0, cfg_we=0, cfg_addr=0, cfg_wdata=0):
        last = self.pipeline[-1]
        reply = self.cfg_pipeline[-1]
        outputs = BandOutputs(
            out_data=self._pack(self.lanes),
            out_valid=int(last is not None),
            out_sof=int(last is not None and last[0]),
            cfg_ack=int(reply is not None and bool(core_rst_n)),
            cfg_rdata=reply if reply is not None and core_rst_n else 0,
            lanes=self.lanes)

        in_reset = not self.reset_tree[0]
        self.reset_tree.append(int(bool(core_rst_n)))
        if in_reset:
            self.reset()
            return outputs

        # status write-one-to-clear comes before this cycle's events
        commit = cfg_req and cfg_we and cfg_addr & 0xFFF == BAND_COMMIT
        if cfg_req and cfg_we:
            self._write(cfg_addr & 0xFFF, cfg_wdata & 0xFFFFFFFF)
        entry = self._input(in_data, in_valid, in_sof)

        # the band registers its request, so a commit is pending from the next cycle
        if commit:
            self.commit_pending = True
        reply = None
        if cfg_req:
            reply = 0 if cfg_we else self.read(cfg_addr & 0xFFF)

        self.pipeline = [entry] + self.pipeline[:-1]
        if self.pipeline[-1] is not None:
            self.lanes = self.pipeline[-1][1]
        self.cfg_pipeline = [reply] + self.cfg_pipeline[:-1]
        return outputs

    @staticmethod
    def _pack(lanes):
        if None in lanes:
            return None
        return lanes[0] | lanes[1] << 36

    def _input(self, in_data, in_valid, in_sof):
        # apply at a frame start, or with no frame open and E0 to E2 empty
        start = in_valid and in_sof
        quiet = not self.frame_open and not any(self.recent_reads)
        if self.commit_pending and (start or quiet):
            self._apply_commit()

        entry = None
        accepted = False
        if start:
            if self.frame_open:
                self.status |= BSTATUS_SHORT
            self.frame_open = True
            self.next_pair = 0
        if in_valid and self.frame_open:
            accepted = True
            entry = (self.next_pair == 0, self._pair(self.next_pair, in_data))
            self.next_pair += 1
            self.quiet_cycles = 0
            if self.next_pair == PAIRS:
                self.frame_open = False
        elif in_valid:
            self.status |= BSTATUS_LONG
        elif self.frame_open:
            self.quiet_cycles += 1
            if self.quiet_cycles == FRAME_TIMEOUT:
                self.frame_open = False
                self.status |= BSTATUS_SHORT

        self.recent_reads.append(accepted)
        return entry

    def _pair(self, pair, in_data):
        word = self.table[self.active][pair]
        lanes = []
        for lane in range(2):
            bin_index = 2 * pair + lane
            if self.segments:
                ceiling = self.profile_live[segment(bin_index, self.segments)]
            else:
                ceiling = self.ceiling_live
            coefficient = None if word is None else word >> 32 * lane & 0xFFFFFFFF
            lanes.append(process_bin(in_data >> 32 * lane & 0xFFFFFFFF,
                                     coefficient, ceiling))
        return tuple(lanes)

    def _apply_commit(self):
        self.ceiling_live = self.ceiling
        self.profile_live = list(self.profile)
        if all(self.loaded):
            self.active ^= 1
            self.loaded = [False] * PAIRS
        else:
            self.status |= BSTATUS_PARTIAL
        self.commit_pending = False

    def read(self, address):
        if address == BAND_BSTATUS:
            return self.bstatus()
        if address == BAND_CEILING:
            return self.ceiling
        if address == BAND_CEILING_LIVE:
            return self.ceiling_live
        if address == BAND_LOADED:
            return self.loaded_count
        if self.segments and BAND_PROFILE <= address < BAND_PROFILE + self.segments:
            return self.profile[address - BAND_PROFILE]
        return 0

    def _write(self, address, data):
        profile = bool(self.segments) and BAND_PROFILE <= address < BAND_PROFILE + self.segments
        coefficient = BAND_COEF <= address < BAND_COEF + BINS
        if address == BAND_BSTATUS:
            self.status &= ~data & 0x1F
        elif address == BAND_CEILING or profile or coefficient:
            if self.commit_pending:
                self.status |= BSTATUS_DISCARD
            elif address == BAND_CEILING:
                self.ceiling = data & 0xFFF
                self.profile = [self.ceiling] * len(self.profile)
            elif profile:
                self.profile[address - BAND_PROFILE] = data & 0xFFF
            else:
                self._write_coefficient(address - BAND_COEF, data)

    def _write_coefficient(self, index, value):
        if index % 2 == 0:
            self.stage = (index, value)
            return
        if self.stage is None or self.stage[0] != index - 1:
            self.status |= BSTATUS_ODD
            return
        word = index // 2
        self.table[self.active ^ 1][word] = self.stage[1] | value << 32
        self.loaded[word] = True
        self.stage = None


DembOutputs = collections.namedtuple("DembOutputs", "out_data out_valid out_sof lanes")
Reply = collections.namedtuple("Reply", "cycle write address data")


# register transfers are modelled on the core side of the port, because the
# clk_cfg crossing has no fixed cycle count. submit() queues a transfer, the
# core domain performs it once out of reset and idle, and replies receives it
class Demb:

    def __init__(self, segments=None):
        self.segments = segments
        self.bands = [Band(segments) for _ in range(BANDS)]
        self.reset_line = collections.deque([0] * RESET_STAGES, maxlen=RESET_STAGES)
        self.requests = collections.deque()
        self.replies = []
        self.cycle = 0
        self.edge_ram = [[None] * EDGE_PAIRS for _ in range(BANDS - 1)]
        self.reset()

    def reset(self):
        self.status = 0
        self.scratch = 0
        self.pair_index = [0] * BANDS
        self.last_start = [None] * BANDS
        self.written = [[False] * EDGE_PAIRS for _ in range(BANDS - 1)]
        self.wrote = [False] * (BANDS - 1)
        self.outputs = DembOutputs(0, 0, 0, [0] * 2 * BANDS)
        self.in_flight = None
        self.forward = [dict() for _ in range(BANDS)]
        self.returned = [(0, 0)] * BANDS

    def submit(self, write, address, data=0):
        self.requests.append((int(bool(write)), address & 0xFFFF, data & 0xFFFFFFFF))

    def step(self, in_data=0, in_valid=0, in_sof=0, core_rst_n=1):
        outputs = self.outputs
        core_reset = not self.reset_line[0]
        band_rst_n = self.reset_line[RESET_STAGES - BAND_RESET_STAGES - 1]
        self.reset_line.append(int(bool(core_rst_n)))

        # register transfers
        cfg = [dict() for _ in range(BANDS)]
        if core_reset:
            if self.in_flight is not None:
                self.requests.appendleft(self.in_flight[:3])
        elif self.in_flight is None and self.requests:
            self._start(self.requests.popleft(), cfg)

        # each band sees the request and returns its acknowledge through one
        # register stage each way
        band_outputs = []
        for band in range(BANDS):
            band_outputs.append(self.bands[band].step(
                in_data >> 64 * band & (1 << 64) - 1,
                in_valid >> band & 1,
                in_sof >> band & 1,
                band_rst_n,
                **self.forward[band]))

        if core_reset:
            self.reset()
        else:
            self.outputs = self._stitch(band_outputs)
            self._finish()
            self.forward = cfg
            self.returned = [(output.cfg_ack, output.cfg_rdata) for output in band_outputs]

        self.cycle += 1
        return outputs

    def _start(self, request, cfg):
        write, address, data = request
        self.in_flight = (write, address, data, None)
        band_address = None
        if write and address == TOP_COMMIT and data & 1:
            targets, band_address = range(BANDS), BAND_COMMIT
        elif (write and self.segments
              and TOP_PROFILE_ALL <= address < TOP_PROFILE_ALL + self.segments):
            targets, band_address = range(BANDS), BAND_PROFILE + address - TOP_PROFILE_ALL
        elif TOP_BAND_BASE <= address < TOP_BAND_BASE * (BANDS + 1):
            if not (write and address % TOP_BAND_BASE == BAND_COMMIT):
                targets = [address // TOP_BAND_BASE - 1]
                band_address = address % TOP_BAND_BASE
        if band_address is None:
            if write:
                self._write_top(address, data)
            return

        for band in targets:
            cfg[band] = dict(cfg_req=1, cfg_we=write, cfg_addr=band_address, cfg_wdata=data)
        self.in_flight = (write, address, data, targets[0])

    def _finish(self):
        if self.in_flight is None:
            return
        write, address, data, band = self.in_flight
        if band is None:
            value = self._read_top(address)
        elif self.returned[band][0]:
            value = self.returned[band][1]
        else:
            return
        self.replies.append(Reply(self.cycle, write, address, 0 if write else value))
        self.in_flight = None

    def _read_top(self, address):
        if address == TOP_ID:
            return ID_VALUE
        if address == TOP_REVISION:
            return 1 | self.segments << 8 if self.segments else 0
        if address == TOP_STATUS:
            return self.status
        if address == TOP_SCRATCH:
            return self.scratch
        return 0

    def _write_top(self, address, data):
        if address == TOP_STATUS:
            self.status &= ~data & 0xF
        elif address == TOP_SCRATCH:
            self.scratch = data

    def _stitch(self, band_outputs):
        valid = [output.out_valid for output in band_outputs]
        starts = [output.out_sof for output in band_outputs]
        lanes = [lane for output in band_outputs for lane in output.lanes]

        # pair counters
        for band in range(BANDS):
            if starts[band]:
                self.pair_index[band] = 0
                self.last_start[band] = self.cycle
            elif valid[band]:
                self.pair_index[band] += 1
        if any(starts) and not all(starts):
            self.status |= STATUS_MISALIGN

        # edge RAMs
        # the read for a lower pair is issued in the cycle before it arrives,
        # so it is lost to a write of the upper band in that cycle
        for boundary in range(BANDS - 1):
            lower, upper = boundary, boundary + 1
            writing = valid[upper] and self.pair_index[upper] < EDGE_PAIRS
            if starts[upper]:
                self.written[boundary] = [False] * EDGE_PAIRS
            if valid[lower] and self.pair_index[lower] >= PAIRS - EDGE_PAIRS:
                held = self.pair_index[lower] - (PAIRS - EDGE_PAIRS)
                if self.wrote[boundary]:
                    self.status |= 2 << boundary
                elif (self.last_start[lower] == self.last_start[upper]
                      and self.written[boundary][held]):
                    stored = self.edge_ram[boundary][held]
                    for lane in range(2):
                        lanes[2 * lower + lane] = merge(lanes[2 * lower + lane], stored[lane])
            if writing:
                pair = self.pair_index[upper]
                self.edge_ram[boundary][pair] = band_outputs[upper].lanes
                self.written[boundary][pair] = True
            self.wrote[boundary] = writing

        # output register
        out_valid = 0
        for band in range(BANDS):
            if valid[band] and not (band > 0 and self.pair_index[band] < EDGE_PAIRS):
                out_valid |= 1 << band
            else:
                lanes[2 * band] = lanes[2 * band + 1] = 0
        out_sof = sum(start << band for band, start in enumerate(starts))
        out_data = None
        if None not in lanes:
            out_data = sum(lane << 36 * index for index, lane in enumerate(lanes))
        return DembOutputs(out_data, out_valid, out_sof, lanes)


def merge(lower, upper):
    if lower is None or upper is None:
        return None
    lower_real, lower_imag = unpack_lane(lower)
    upper_real, upper_imag = unpack_lane(upper)
    return pack_lane(saturate(lower_real + upper_real), saturate(lower_imag + upper_imag))
