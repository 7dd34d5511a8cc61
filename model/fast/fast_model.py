import ctypes
import os

import numpy as np

LIBRARY_NAME = 'libmidleton_fast.so'
DEFAULT_LIBRARY = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'build', 'model', LIBRARY_NAME)

_library = None


def load(path=None):
    global _library
    path = path or os.environ.get('MIDLETON_FAST_LIB', DEFAULT_LIBRARY)
    if _library is not None:
        return _library
    if not os.path.exists(path):
        raise FileNotFoundError(f'{path} is missing; make model-check builds it')
    library = ctypes.CDLL(path)
    pointer = ctypes.c_void_p
    array = np.ctypeslib.ndpointer
    library.cal_new.restype = pointer
    library.cal_new.argtypes = [ctypes.c_int]
    library.cal_free.argtypes = [pointer]
    library.cal_set_floor_increment.argtypes = [pointer, ctypes.c_int]
    library.cal_configure.restype = ctypes.c_int
    library.cal_configure.argtypes = [pointer, ctypes.c_int, ctypes.c_int]
    library.cal_word.restype = ctypes.c_int32
    library.cal_word.argtypes = [pointer, ctypes.c_int, ctypes.c_int]
    library.cal_coefficient.restype = ctypes.c_int
    library.cal_coefficient.argtypes = [pointer, ctypes.c_int]
    for name in ('cal_coefficient_low', 'cal_coefficient_high'):
        getattr(library, name).restype = ctypes.c_int
        getattr(library, name).argtypes = [pointer, ctypes.c_int]
    library.cal_clear_extremes.argtypes = [pointer]
    for name in ('cal_active', 'cal_sat', 'cal_run_flag'):
        getattr(library, name).restype = ctypes.c_int
        getattr(library, name).argtypes = [pointer]
    library.cal_state_hash.restype = ctypes.c_int64
    library.cal_state_hash.argtypes = [pointer]
    optional = [ctypes.c_void_p] * 6
    library.cal_run.restype = ctypes.c_int64
    library.cal_run.argtypes = [pointer, ctypes.c_int64,
                                array(np.uint8, flags='C'), array(np.uint8, flags='C'),
                                array(np.int16, flags='C')] + optional
    _library = library
    return library


def _address(values):
    return None if values is None else values.ctypes.data_as(ctypes.c_void_p)


class FastModel:
    """The compiled learning loop, with its configuration applied before the first active edge."""

    def __init__(self, taps=3, floor_increment=False):
        self.library = load()
        self.handle = self.library.cal_new(taps)
        self.library.cal_set_floor_increment(self.handle, 1 if floor_increment else 0)

    def __del__(self):
        if getattr(self, 'handle', None):
            self.library.cal_free(self.handle)
            self.handle = None

    def configure(self, address, value):
        return bool(self.library.cal_configure(self.handle, address, value))

    def run(self, valid, ranges, codes, hashes=False):
        count = len(valid)
        valid = np.ascontiguousarray(valid, dtype=np.uint8)
        ranges = np.ascontiguousarray(ranges, dtype=np.uint8)
        codes = np.ascontiguousarray(codes, dtype=np.int16)
        result = {
            'out_valid': np.zeros(count, dtype=np.uint8),
            'out': np.zeros((count, 2), dtype=np.int16),
            'dither': np.zeros((count, 2), dtype=np.int8),
            'pair_flags': np.zeros(count, dtype=np.uint8),
            'error': np.zeros((count, 2), dtype=np.int32),
            'hash': np.zeros(count, dtype=np.int64) if hashes else None,
        }
        self.library.cal_run(self.handle, count, valid, ranges, codes,
                             _address(result['out_valid']), _address(result['out']), _address(result['dither']),
                             _address(result['pair_flags']), _address(result['error']), _address(result['hash']))
        return result

    def word(self, range_set, entry):
        return self.library.cal_word(self.handle, range_set, entry)

    def coefficient(self, entry):
        return self.library.cal_coefficient(self.handle, entry)

    def clear_extremes(self):
        self.library.cal_clear_extremes(self.handle)

    def extremes(self, entry):
        """Lowest and highest tap register value of an entry since the last clear."""
        return self.library.cal_coefficient_low(self.handle, entry), self.library.cal_coefficient_high(self.handle, entry)

    def active(self):
        return self.library.cal_active(self.handle)

    def sat(self):
        return self.library.cal_sat(self.handle)

    def run_flag(self):
        return self.library.cal_run_flag(self.handle)

    def state_hash(self):
        return self.library.cal_state_hash(self.handle)
