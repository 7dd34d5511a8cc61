#include <stdint.h>
#include <stdlib.h>
#include <string.h>

enum {
    MAX_TAPS = 4,
    ENTRIES = 32,
    COEFFICIENTS = 20,
    CENTRE_ENTRY = 20,
    LFSR_MASK = (1 << 23) - 1,
    CODE_MIN = -8192,
    CODE_MAX = 8191,
    CORR_EN = 1,
    DITHER_EN = 4,
    SAT_HOLD = 8
};

static const int offsets[MAX_TAPS] = {-1, 1, -2, 2};
static const uint32_t lfsr_reset[2] = {0x000001, 0x2AAAAA};

typedef struct {
    int taps;
    int floor_increment;            /* contrast runs only: r >> mu instead of the rounded increment */
    int64_t edge;
    int ctrl, delay, dlat, mu;
    int run, run_count;
    int sat;                        /* set by a clamp and never cleared, as the loop takes no writes */

    uint32_t lfsr[2];
    int dither[2];
    int dither_history[2][16];

    int stream_code[2][4], stream_dith[2][4], stream_valid[2][4], stream_tag[2][4];
    int code[2][32], dith[2][32], valid[2][32], tag[2][32];

    int pair_valid[32], pair_tag[32], error[32], clipped[32], average[32], sign[32];
    int corr_history[16], mu_history[16];

    int32_t working[ENTRIES];
    int32_t banks[3][ENTRIES];
    int slot_of_set[4];             /* -1 for the active set */
    int active;
    int coefficient[COEFFICIENTS];
    int coefficient_low[COEFFICIENTS], coefficient_high[COEFFICIENTS];     /* extremes since the last clear */

    int out_valid, out_sample[2];
} cal_model;

/* NUMBER FORMATS */

_Static_assert((-5 >> 1) == -3, "the model needs an arithmetic right shift");

static inline int32_t floor_shift(int32_t value, int shift)
{
    return value >> shift;
}

/* Ties away from zero: a negative value is lowered by one before the floor shift. */
static inline int32_t rnd(int32_t value, int shift)
{
    if (shift == 0)
        return value;
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift;
}

static inline int32_t saturate(int32_t value, int bits)
{
    int32_t high = (1 << (bits - 1)) - 1;
    if (value > high)
        return high;
    if (value < -high - 1)
        return -high - 1;
    return value;
}

static inline int32_t to_signed(int32_t value, int bits)
{
    value &= (1 << bits) - 1;
    return (value >> (bits - 1)) ? value - (1 << bits) : value;
}

static inline int is_clipped_code(int32_t code)
{
    return code == CODE_MIN || code == CODE_MAX;
}

static int entry_is_used(int entry, int taps)
{
    if (entry >= CENTRE_ENTRY)
        return entry < CENTRE_ENTRY + 2;
    return entry % 5 <= taps;
}

static inline int dither_code(uint32_t state)
{
    int code = to_signed((int32_t)(state & 0x3F), 6);
    return code == -32 ? 0 : code;
}

/* SET-UP AND ACCESS */

cal_model *cal_new(int taps)
{
    cal_model *m = calloc(1, sizeof(cal_model));
    if (!m)
        return NULL;
    m->taps = taps;
    m->mu = 8;
    for (int i = 0; i < 16; i++)
        m->mu_history[i] = m->mu;
    for (int p = 0; p < 2; p++)
        m->lfsr[p] = lfsr_reset[p];
    m->slot_of_set[0] = -1;
    for (int s = 1; s < 4; s++)
        m->slot_of_set[s] = s - 1;
    return m;
}

void cal_free(cal_model *m)
{
    free(m);
}

void cal_set_floor_increment(cal_model *m, int enable)
{
    m->floor_increment = enable;
}

static int32_t *word_place(cal_model *m, int range_set, int entry)
{
    if (range_set == m->active)
        return &m->working[entry];
    return &m->banks[m->slot_of_set[range_set]][entry];
}

/* A write applied before the first active edge; returns 0 where the block answers ERROR. */
int cal_configure(cal_model *m, int address, int value)
{
    switch (address) {
    case 0x10: m->ctrl = value & 0x0F; return 1;
    case 0x11: m->delay = value & 0x07; return 1;
    case 0x12: m->dlat = value & 0x77; return 1;
    case 0x13:
        m->mu = value & 0x0F;
        for (int i = 0; i < 16; i++)
            m->mu_history[i] = m->mu;
        return 1;
    default: break;
    }
    int entry = address & 31;
    if (address < 0x80 || address > 0xFF || !entry_is_used(entry, m->taps))
        return 0;
    *word_place(m, (address >> 5) & 3, entry) = to_signed(value, 24);
    return 1;
}

int32_t cal_word(cal_model *m, int range_set, int entry)
{
    return *word_place(m, range_set, entry);
}

int cal_coefficient(cal_model *m, int entry)
{
    return m->coefficient[entry];
}

void cal_clear_extremes(cal_model *m)
{
    for (int e = 0; e < COEFFICIENTS; e++)
        m->coefficient_low[e] = m->coefficient_high[e] = m->coefficient[e];
}

int cal_coefficient_low(cal_model *m, int entry)
{
    return m->coefficient_low[entry];
}

int cal_coefficient_high(cal_model *m, int entry)
{
    return m->coefficient_high[entry];
}

int cal_active(cal_model *m)
{
    return m->active;
}

int cal_sat(cal_model *m)
{
    return m->sat;
}

int cal_run_flag(cal_model *m)
{
    return m->run;
}

int64_t cal_state_hash(cal_model *m)
{
    int64_t total = m->active;
    for (int e = 0; e < ENTRIES; e++)
        total += (int64_t)(e + 1) * m->working[e];
    for (int s = 0; s < 3; s++)
        for (int e = 0; e < ENTRIES; e++)
            total += (int64_t)(33 + 32 * s + e) * m->banks[s][e];
    for (int s = 0; s < 4; s++)
        total += 1000 * (int64_t)(s + 1) * (m->slot_of_set[s] < 0 ? 3 : m->slot_of_set[s]);
    return total;
}

/* ONE ACTIVE EDGE */

static void step(cal_model *m, int valid, int range_tag, const int16_t *codes)
{
    int64_t t = ++m->edge;
    int taps = m->taps;
    int ti = (int)(t & 0xFFFFF);         /* ring indices only need t modulo a multiple of 32 */

    /* dither and run */
    m->run = (m->ctrl & 7) == 7 && !((m->ctrl & SAT_HOLD) && m->sat);
    for (int p = 0; p < 2; p++) {
        uint32_t state = m->lfsr[p];
        for (int k = 0; k < 6; k++)
            state = ((state << 1) & LFSR_MASK) | (((state >> 22) ^ (state >> 17)) & 1);
        m->lfsr[p] = state;
        m->dither[p] = (m->ctrl & DITHER_EN) ? dither_code(state) : 0;
        m->dither_history[p][ti & 15] = m->dither[p];
    }
    m->corr_history[ti & 15] = m->ctrl & CORR_EN;
    m->mu_history[ti & 15] = m->mu;

    /* input registers */
    int latency[2] = {(m->dlat & 7) + 1, ((m->dlat >> 4) & 7) + 1};
    for (int h = 0; h < 2; h++)
        for (int p = 0; p < 2; p++) {
            int slot = (2 * ti + p) & 3;
            int d = m->dither_history[p][(ti - latency[h]) & 15];
            m->stream_code[h][slot] = codes[2 * p + h];
            m->stream_dith[h][slot] = h ? -d : d;
            m->stream_valid[h][slot] = valid ? 1 : 0;
            m->stream_tag[h][slot] = range_tag;
        }

    /* alignment */
    int k = to_signed(m->delay, 3);
    k = k < -2 ? -2 : (k > 2 ? 2 : k);
    int shifts[2] = {k < 0 ? -k : 0, k > 0 ? k : 0};
    for (int h = 0; h < 2; h++)
        for (int p = 0; p < 2; p++) {
            int n = 2 * ti + p;
            int source = (n - shifts[h]) & 3;
            int i = n & 31;
            m->code[h][i] = m->stream_code[h][source];
            m->dith[h][i] = m->stream_dith[h][source];
            m->valid[h][i] = m->stream_valid[h][source];
            m->tag[h][i] = m->stream_tag[h][source];
        }
    for (int p = 0; p < 2; p++) {
        int i = (2 * ti + p) & 31;
        m->pair_valid[i] = m->valid[0][i] && m->valid[1][i] && m->tag[0][i] == m->tag[1][i];
        m->pair_tag[i] = m->tag[0][i];
    }

    /* range switch for cycle t - 2 */
    int n0 = (2 * ti - 4) & 31;
    int switch_to = -1;
    for (int i = n0; i <= n0 + 1; i++)
        if (m->pair_valid[i] && m->pair_tag[i] != m->active)
            switch_to = m->pair_tag[i];

    /* learner updates for cycle t - 10 */
    int update_count = 0;
    int update_entry[2 * (2 * (1 + MAX_TAPS) + 1)];
    int32_t update_change[2 * (2 * (1 + MAX_TAPS) + 1)];
    if (switch_to < 0 && m->run_count >= 11) {
        int mu = m->mu_history[(ti - 2) & 15];
        for (int p = 0; p < 2; p++) {
            int n = 2 * (ti - 10) + p;
            int i = n & 31;
            int s = m->sign[i];
            if (!(m->pair_valid[i] && !m->clipped[i] && m->pair_tag[i] == m->active && s))
                continue;
            int range_n = m->pair_tag[i];
            for (int h = 0; h < 2; h++) {
                int direction = h ? s : -s;
                int base = 5 * (2 * h + p);
                int32_t r = m->code[h][i];
                update_entry[update_count] = base;
                update_change[update_count++] = direction * (m->floor_increment ? floor_shift(r, mu) : rnd(r, mu));
                for (int j = 0; j < taps; j++) {
                    int q = (n + offsets[j]) & 31;
                    if (!(m->valid[h][q] && m->tag[h][q] == range_n))
                        continue;
                    r = m->code[h][q] - m->dith[h][q];
                    update_entry[update_count] = base + 1 + j;
                    update_change[update_count++] = direction * (m->floor_increment ? floor_shift(r, mu) : rnd(r, mu));
                }
            }
            update_entry[update_count] = CENTRE_ENTRY + p;
            update_change[update_count++] = 16 * s;
        }
    }

    /* working set, banks and tap registers */
    if (switch_to >= 0) {
        int slot = m->slot_of_set[switch_to];
        int32_t held[ENTRIES];
        memcpy(held, m->working, sizeof held);
        memcpy(m->working, m->banks[slot], sizeof held);
        memcpy(m->banks[slot], held, sizeof held);
        m->slot_of_set[m->active] = slot;
        m->slot_of_set[switch_to] = -1;
        m->active = switch_to;
        for (int e = 0; e < COEFFICIENTS; e++)
            m->coefficient[e] = floor_shift(m->working[e], 12);
    } else {
        for (int e = 0; e < COEFFICIENTS; e++)
            m->coefficient[e] = floor_shift(m->working[e], 12);
        for (int a = 0; a < update_count; a++) {
            int e = update_entry[a];
            int32_t total = m->working[e] + update_change[a];
            m->working[e] = saturate(total, 24);
            m->sat |= m->working[e] != total;
        }
    }
    for (int e = 0; e < COEFFICIENTS; e++) {
        if (m->coefficient[e] < m->coefficient_low[e])
            m->coefficient_low[e] = m->coefficient[e];
        if (m->coefficient[e] > m->coefficient_high[e])
            m->coefficient_high[e] = m->coefficient[e];
    }

    /* kernels and pair stage for cycle t - 2 */
    int u = ti - 2;
    int corr = m->corr_history[u & 15];
    int y[2][2], saturated[2][2];
    for (int h = 0; h < 2; h++)
        for (int p = 0; p < 2; p++) {
            int n = 2 * u + p;
            int i = n & 31;
            int32_t c = m->code[h][i];
            int32_t total = 8 * c - 8 * m->dith[h][i];
            if (corr) {
                int base = 5 * (2 * h + p);
                total += rnd(m->coefficient[base] * c, 12);
                for (int j = 0; j < taps; j++) {
                    int q = (n + offsets[j]) & 31;
                    if (m->valid[h][q])
                        total += rnd(m->coefficient[base + 1 + j] * (m->code[h][q] - m->dith[h][q]), 12);
                }
            }
            y[h][p] = saturate(total, 17);
            saturated[h][p] = y[h][p] != total;
        }
    for (int p = 0; p < 2; p++) {
        int n = 2 * u + p;
        int i = n & 31;
        m->error[i] = y[0][p] - y[1][p];
        m->average[i] = saturate(rnd(y[0][p] + y[1][p], 2), 16);
        int clipped = saturated[0][p] || saturated[1][p];
        for (int h = 0; h < 2; h++) {
            clipped |= is_clipped_code(m->code[h][i]);
            for (int j = 0; j < taps; j++) {
                int q = (n + offsets[j]) & 31;
                clipped |= m->valid[h][q] && is_clipped_code(m->code[h][q]);
            }
        }
        m->clipped[i] = clipped;
    }

    /* error sign for cycle t - 6 */
    for (int p = 0; p < 2; p++) {
        int i = (2 * ti - 12 + p) & 31;
        int32_t difference = 64 * m->error[i] - m->working[CENTRE_ENTRY + p];
        int own_centre = m->pair_tag[i] == m->active;
        m->sign[i] = own_centre ? (difference > 0) - (difference < 0) : 0;
    }

    /* output registers for cycle t - 8 */
    int i0 = (2 * ti - 16) & 31;
    m->out_valid = m->pair_valid[i0] && m->pair_valid[i0 + 1];
    if (m->out_valid) {
        m->out_sample[0] = m->average[i0];
        m->out_sample[1] = m->average[i0 + 1];
    }

    m->run_count = m->run ? m->run_count + 1 : 0;
}

/*
 * Runs count edges. codes holds four codes an edge in port order (p0a, p0b, p1a, p1b). Every output array may be
 * NULL. Per edge: out_valid, the two output samples, the two dither port codes D_p, the flags of the two pairs
 * whose outputs were registered at that edge (bit 0 pair valid, bit 1 clipped, then bits 2 and 3 for phase 1),
 * their errors, and the state hash.
 */
int64_t cal_run(cal_model *m, int64_t count, const uint8_t *valid, const uint8_t *range, const int16_t *codes,
                uint8_t *out_valid, int16_t *out_samples, int8_t *dither, uint8_t *pair_flags, int32_t *errors,
                int64_t *hashes)
{
    for (int64_t e = 0; e < count; e++) {
        step(m, valid[e], range[e], codes + 4 * e);
        int i0 = (int)((2 * (m->edge & 0xFFFFF) - 16) & 31);
        if (out_valid)
            out_valid[e] = (uint8_t)m->out_valid;
        if (out_samples) {
            out_samples[2 * e] = (int16_t)m->out_sample[0];
            out_samples[2 * e + 1] = (int16_t)m->out_sample[1];
        }
        if (dither) {
            dither[2 * e] = (int8_t)m->dither[0];
            dither[2 * e + 1] = (int8_t)m->dither[1];
        }
        if (pair_flags)
            pair_flags[e] = (uint8_t)(m->pair_valid[i0] | m->clipped[i0] << 1
                                      | m->pair_valid[i0 + 1] << 2 | m->clipped[i0 + 1] << 3);
        if (errors) {
            errors[2 * e] = m->error[i0];
            errors[2 * e + 1] = m->error[i0 + 1];
        }
        if (hashes)
            hashes[e] = cal_state_hash(m);
    }
    return m->edge;
}
