# CONSTANTS

ITERATIONS = 12
GUARD = 3                       # CORDIC guard bits below the normalized inputs
S_WIDTH = 20                    # bit length of the normalized sum s_n
VECTOR_WIDTH = 19               # signed bit length of the normalized d_n, e_n
X_WIDTH = 24                    # unsigned CORDIC x
ANGLE_WIDTH = 16                # CORDIC angle in 1/65536 of a turn
QUARTER_TURN = 1 << (ANGLE_WIDTH - 2)

# round(atan(2**-i) / (2 pi) * 2**16)
ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# round(K * 2**16) with K the gain of the 12 iterations
GAIN = 107922

FLAG = 1 << 63


def _mask(value, width):
    return value & ((1 << width) - 1)


def _signed(value, width):
    value = _mask(value, width)
    if value >> (width - 1):
        value -= 1 << width
    return value


def _shift(value, amount):
    """Shift right by amount, or left when amount is negative (floor)."""
    if amount >= 0:
        return value >> amount
    return value << -amount


# Width of the signed CORDIC y in each pair of iterations. After iteration i
# |y| < 2**(23.3 - i), so every value stays inside its width.
Y_WIDTHS = (24, 23, 21, 19, 17, 15)


def y_width(iteration):
    """Width of the signed CORDIC y after the given iteration."""
    return Y_WIDTHS[iteration // 2]


# STEPS

def centroid_quotient(moment, m00):
    """min(floor(16 * moment / m00), 511) by restoring division."""
    if (moment >> 5) >= m00:
        return 511
    remainder = moment << 4
    quotient = 0
    for bit in range(8, -1, -1):
        if remainder >= m00 << bit:
            remainder -= m00 << bit
            quotient |= 1 << bit
    return quotient


def central_moments(m00, m10, m01, m20, m02, m11):
    a = m00 * m20 - m10 * m10
    b = m00 * m02 - m01 * m01
    c = m00 * m11 - m10 * m01
    return a, b, c


def normalize(a, b, c):
    """Normalized s_n, d_n, e_n and the shift difference used to align r."""
    s = _mask(a + b, 46)
    d = _mask(a - b, 46)
    e = _mask(2 * c, 46)

    s_length = s.bit_length()
    s_shift = s_length - S_WIDTH
    s_n = _shift(s, s_shift)

    d_signed = _signed(d, 46)
    e_signed = _signed(e, 46)
    d_magnitude = _mask(~d_signed, 46) if d_signed < 0 else d_signed
    e_magnitude = _mask(~e_signed, 46) if e_signed < 0 else e_signed
    vector_length = max(1, (d_magnitude | e_magnitude).bit_length())
    vector_shift = vector_length - VECTOR_WIDTH
    d_n = _shift(d_signed, vector_shift)
    e_n = _shift(e_signed, vector_shift)

    align = max(0, s_length - vector_length)
    return s_n, d_n, e_n, align


def cordic(d_n, e_n):
    """Vectoring CORDIC on (d_n, e_n). Returns angle and gain-scaled magnitude."""
    x0 = d_n << GUARD
    y0 = e_n << GUARD

    # quarter-turn pre-rotation with one's complement negation
    if y0 >= 0:
        x = y0
        y = ~x0
        angle = QUARTER_TURN
    else:
        x = ~y0
        y = x0
        angle = -QUARTER_TURN
    x = _mask(x, X_WIDTH)
    y = _signed(y, Y_WIDTHS[0])

    for i in range(ITERATIONS):
        if y >= 0:
            x_next = x + (y >> i)
            y_next = y - (x >> i)
            angle += ANGLE_TABLE[i]
        else:
            x_next = x - (y >> i)
            y_next = y + (x >> i)
            angle -= ANGLE_TABLE[i]
        x = _mask(x_next, X_WIDTH)
        y = _signed(y_next, y_width(i))
        angle = _mask(angle, ANGLE_WIDTH)

    return angle, x


def elongation_quotient(numerator, denominator):
    """min(floor(256 * numerator / denominator), 4095), 4095 if denominator <= 0."""
    if denominator <= 0 or numerator >= denominator << 4:
        return 4095
    remainder = numerator << 8
    quotient = 0
    for bit in range(11, -1, -1):
        if remainder >= denominator << bit:
            remainder -= denominator << bit
            quotient |= 1 << bit
    return quotient


def ellipse_trace(m00, m10, m01, m20, m02, m11, origin_col, origin_row,
                  offset, cut, knot_threshold):
    """Every intermediate of one window, as a dict."""
    trace = {}
    if m00 == 0 or cut:
        trace["record"] = FLAG
        return trace

    quotient_x = centroid_quotient(m10, m00)
    quotient_y = centroid_quotient(m01, m00)
    centroid_x = _mask((origin_col << 8) + quotient_x, 13)
    centroid_y = _mask((origin_row << 4) + quotient_y, 13)

    a, b, c = central_moments(m00, m10, m01, m20, m02, m11)
    s_n, d_n, e_n, align = normalize(a, b, c)

    if d_n == 0 and e_n == 0:
        angle, x = 0, 0
    else:
        angle, x = cordic(d_n, e_n)

    orientation = _mask((angle + (1 << (ANGLE_WIDTH - 13))) >> (ANGLE_WIDTH - 12), 12)

    scaled_sum = (s_n * GAIN) >> 14
    magnitude = x >> align
    numerator = scaled_sum + magnitude
    denominator = scaled_sum - magnitude
    elongation = elongation_quotient(numerator, denominator)

    grain = _mask(orientation + offset, 12)
    knot = int(elongation < knot_threshold)

    record = (centroid_x
              | centroid_y << 13
              | orientation << 26
              | elongation << 38
              | grain << 50
              | knot << 62)

    trace.update(
        quotient_x=quotient_x, quotient_y=quotient_y,
        a=a, b=b, c=c, s_n=s_n, d_n=d_n, e_n=e_n, align=align,
        angle=angle, x=x, scaled_sum=scaled_sum, magnitude=magnitude,
        numerator=numerator, denominator=denominator, record=record)
    return trace


def ellipse_record(m00, m10, m01, m20, m02, m11, origin_col, origin_row,
                   offset, cut, knot_threshold):
    """The 64-bit record of one window."""
    return ellipse_trace(m00, m10, m01, m20, m02, m11, origin_col, origin_row,
                         offset, cut, knot_threshold)["record"]


def record_fields(record):
    """The fields of a 64-bit record, as a dict."""
    return {
        "centroid_x": record & 0x1FFF,
        "centroid_y": (record >> 13) & 0x1FFF,
        "orientation": (record >> 26) & 0xFFF,
        "elongation": (record >> 38) & 0xFFF,
        "grain": (record >> 50) & 0xFFF,
        "knot": (record >> 62) & 1,
        "flag": (record >> 63) & 1,
    }


def unpack_moments(win_data):
    """Split the 140-bit win_data into (m00, m10, m01, m20, m02, m11)."""
    widths = (18, 22, 22, 26, 26, 26)
    moments = []
    position = 0
    for width in widths:
        moments.append((win_data >> position) & ((1 << width) - 1))
        position += width
    return tuple(moments)
