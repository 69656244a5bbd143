"""PDM decimator of one microphone."""

from .arith import saturate

CIC_ORDER = 4
CIC_RATIO = 32
CIC_WIDTH = 21
CIC_OFFSET = 1 << 19
CIC_SHIFT = 4
HALFBAND = (-22, 0, 359, 0, -1928, 0, 9783, 16384, 9783, 0, -1928, 0, 359, 0, -22)
HALFBAND_SHIFT = 15

_MASK = (1 << CIC_WIDTH) - 1


def cic_kernel():
    """Return the 125-point kernel g of the four boxcars."""
    kernel = [1]
    for _ in range(CIC_ORDER):
        longer = [0] * (len(kernel) + CIC_RATIO - 1)
        for i, value in enumerate(kernel):
            for t in range(CIC_RATIO):
                longer[i + t] += value
        kernel = longer
    return kernel


class Decimator:
    """CIC by 32 and half-band by 2, one push per PDM strobe."""

    def __init__(self):
        self.integrators = [0] * CIC_ORDER
        self.combs = [0] * CIC_ORDER
        self.phase = 0
        self.inputs = [0] * len(HALFBAND)
        self.odd = False
        self.cic = None

    def push(self, bit):
        # integrate, each stage adding the new value of the one before
        i1, i2, i3, i4 = self.integrators
        i1 = (i1 + bit) & _MASK
        i2 = (i2 + i1) & _MASK
        i3 = (i3 + i2) & _MASK
        i4 = (i4 + i3) & _MASK
        self.integrators = [i1, i2, i3, i4]

        self.phase += 1
        if self.phase < CIC_RATIO:
            return None
        self.phase = 0

        # comb at 96 kHz
        value = i4
        for stage in range(CIC_ORDER):
            previous = self.combs[stage]
            self.combs[stage] = value
            value = (value - previous) & _MASK
        self.cic = value

        # re-centre for the half-band
        x = saturate((value - CIC_OFFSET) >> CIC_SHIFT, 16)
        self.inputs = [x] + self.inputs[:-1]
        self.odd = not self.odd
        if self.odd:
            return None

        # filter on every second input
        total = sum(h * v for h, v in zip(HALFBAND, self.inputs) if h)
        return saturate((total + (1 << (HALFBAND_SHIFT - 1))) >> HALFBAND_SHIFT, 16)
