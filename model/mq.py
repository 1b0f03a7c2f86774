# MQ arithmetic decoder and encoder of ITU-T T.88 Annex E

# Qe, NMPS, NLPS, SWITCH
QE_TABLE = (
    (0x5601, 1, 1, 1),
    (0x3401, 2, 6, 0),
    (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0),
    (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1),
    (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0),
    (0x3001, 11, 17, 0),
    (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0),
    (0x1601, 29, 21, 0),
    (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0),
    (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0),
    (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0),
    (0x2401, 23, 20, 0),
    (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0),
    (0x1801, 26, 23, 0),
    (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0),
    (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0),
    (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0),
    (0x0441, 35, 32, 0),
    (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0),
    (0x0141, 38, 35, 0),
    (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0),
    (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0),
    (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0),
    (0x5601, 46, 46, 0),
)

QE = tuple(row[0] for row in QE_TABLE)
NMPS = tuple(row[1] for row in QE_TABLE)
NLPS = tuple(row[2] for row in QE_TABLE)
SWITCH = tuple(row[3] for row in QE_TABLE)


class ContextStates:
    def __init__(self, size):
        self.index = [0] * size
        self.mps = [0] * size


class Decoder:
    def __init__(self, data, log=None):
        self.data = bytes(data)
        self.log = log
        self.initdec()

    # INITDEC
    def initdec(self):
        self.position = 0
        self.byte = self.data[0] if self.data else 0xFF
        self.c = self.byte << 16
        self.bytein()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    # BYTEIN, with 1-bits past the last byte as after a marker
    def bytein(self):
        following = self.position + 1
        if following >= len(self.data):
            kind = "end"
            self.c += 0xFF00
            self.ct = 8
        elif self.byte == 0xFF:
            next_byte = self.data[following]
            if next_byte > 0x8F:
                kind = "marker"
                self.c += 0xFF00
                self.ct = 8
            else:
                kind = "seven"
                self.position = following
                self.byte = next_byte
                self.c += next_byte << 9
                self.ct = 7
        else:
            kind = "eight"
            self.position = following
            self.byte = self.data[following]
            self.c += self.byte << 8
            self.ct = 8
        self.c &= 0xFFFFFFFF
        if self.log is not None:
            self.log.append(("bytein", kind, self.position, self.byte, self.c, self.ct))

    # RENORMD, returning the shift count
    def renormd(self):
        shifts = 0
        while True:
            if self.ct == 0:
                self.bytein()
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            shifts += 1
            if self.a & 0x8000:
                return shifts

    # DECODE with LPS_EXCHANGE and MPS_EXCHANGE
    def decode(self, states, context):
        index = states.index[context]
        mps = states.mps[context]
        qe = QE[index]
        if self.log is not None:
            record = ["decision", context, index, mps, self.a, self.c, self.ct]
            self.log.append(record)
        self.a -= qe
        shifts = 0
        if (self.c >> 16) < qe:
            if self.a < qe:
                pixel = mps
                states.index[context] = NMPS[index]
            else:
                pixel = 1 - mps
                if SWITCH[index]:
                    states.mps[context] = 1 - mps
                states.index[context] = NLPS[index]
            self.a = qe
            shifts = self.renormd()
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                pixel = mps
            else:
                if self.a < qe:
                    pixel = 1 - mps
                    if SWITCH[index]:
                        states.mps[context] = 1 - mps
                    states.index[context] = NLPS[index]
                else:
                    pixel = mps
                    states.index[context] = NMPS[index]
                shifts = self.renormd()
        self.shifts = shifts
        if self.log is not None:
            record.extend((pixel, shifts))
        return pixel


class Encoder:
    def __init__(self):
        self.initenc()

    # INITENC. The byte before the stream is a dummy that
    # never receives a carry, because C stays below 2^27 until the first BYTEOUT.
    def initenc(self):
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.output = bytearray([0])
        self.started = False

    # BYTEOUT
    def byteout(self):
        if self.output[-1] == 0xFF:
            self.put(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
            return
        if self.c >= 0x8000000:
            self.output[-1] += 1
            self.c &= 0x7FFFFFF
            if self.output[-1] == 0xFF:
                self.put(self.c >> 20)
                self.c &= 0xFFFFF
                self.ct = 7
                return
        self.put(self.c >> 19)
        self.c &= 0x7FFFF
        self.ct = 8

    def put(self, value):
        if not self.started:
            self.output = bytearray()
            self.started = True
        self.output.append(value)

    # RENORME
    def renorme(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byteout()
            if self.a & 0x8000:
                return

    # CODEMPS
    def code_mps(self, states, context):
        index = states.index[context]
        qe = QE[index]
        self.a -= qe
        if self.a & 0x8000 == 0:
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            states.index[context] = NMPS[index]
            self.renorme()
        else:
            self.c += qe

    # CODELPS
    def code_lps(self, states, context):
        index = states.index[context]
        qe = QE[index]
        self.a -= qe
        if self.a < qe:
            self.c += qe
        else:
            self.a = qe
        if SWITCH[index]:
            states.mps[context] = 1 - states.mps[context]
        states.index[context] = NLPS[index]
        self.renorme()

    # ENCODE
    def encode(self, states, context, pixel):
        if pixel == states.mps[context]:
            self.code_mps(states, context)
        else:
            self.code_lps(states, context)

    # SETBITS
    def setbits(self):
        top = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= top:
            self.c -= 0x8000

    # FLUSH and the 0xFF 0xAC end marker
    def flush(self):
        self.setbits()
        self.c <<= self.ct
        self.byteout()
        self.c <<= self.ct
        self.byteout()
        if self.output[-1] != 0xFF:
            self.put(0xFF)
        self.put(0xAC)
        return bytes(self.output)
