"""CRC-16 (CRC-H) and CRC-32 (CRC-P), fed bit 0 first into a non-reflected register."""

CRC16_POLY = 0x1021
CRC16_INIT = 0xFFFF
CRC32_POLY = 0x04C11DB7
CRC32_INIT = 0xFFFFFFFF


def _bit_step(crc, bit, poly, width):
    feedback = ((crc >> (width - 1)) & 1) ^ bit
    crc = (crc << 1) & ((1 << width) - 1)
    return crc ^ poly if feedback else crc


def _byte_table(poly, width):
    """Register change for each byte value, its bit 0 shifted in first, from a zero register."""
    table = []
    for byte in range(256):
        crc = 0
        for i in range(8):
            crc = _bit_step(crc, (byte >> i) & 1, poly, width)
        table.append(crc)
    return table


_TABLE16 = _byte_table(CRC16_POLY, 16)
_TABLE32 = _byte_table(CRC32_POLY, 32)


def _reverse8(value):
    return int(f"{value:08b}"[::-1], 2)


_REVERSE8 = [_reverse8(value) for value in range(256)]


def _crc(value, width_bits, init, table, width):
    """CRC of the low width_bits of value, bit 0 first."""
    crc = init
    top = width - 8
    mask = (1 << width) - 1
    whole_bytes, rest = divmod(width_bits, 8)
    for index in range(whole_bytes):
        byte = (value >> (8 * index)) & 0xFF
        # The register's top byte meets the input byte bit-reversed, since bit 0 enters first.
        crc = ((crc << 8) & mask) ^ table[_REVERSE8[(crc >> top) & 0xFF] ^ byte]
    poly = CRC16_POLY if width == 16 else CRC32_POLY
    for i in range(rest):
        crc = _bit_step(crc, (value >> (8 * whole_bytes + i)) & 1, poly, width)
    return crc


def crc16(value, width_bits):
    return _crc(value, width_bits, CRC16_INIT, _TABLE16, 16)


def crc32(value, width_bits):
    return _crc(value, width_bits, CRC32_INIT, _TABLE32, 32)


def crc16_serial(value, width_bits):
    crc = CRC16_INIT
    for i in range(width_bits):
        crc = _bit_step(crc, (value >> i) & 1, CRC16_POLY, 16)
    return crc


def crc32_serial(value, width_bits):
    crc = CRC32_INIT
    for i in range(width_bits):
        crc = _bit_step(crc, (value >> i) & 1, CRC32_POLY, 32)
    return crc
