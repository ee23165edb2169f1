#include <errno.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "rdoq_io.h"

enum fill {
    FILL_ZERO,
    FILL_SMALL,
    FILL_LAPLACE,
    FILL_LARGE,
    FILL_EXTREME,
    FILL_TIE,
    FILL_SCREEN,
    FILL_HALF,
    FILL_ALTERNATE,
    FILL_RAMP,
    FILL_SPREAD,
    FILL_DROP_EVEN,
    FILL_DROP_ODD,
    FILL_SWING
};

enum {
    TLAST_NORMAL = -1,
    TLAST_NONE = -2
};

struct stream {
    struct rdoq_beat *beats;
    size_t count;
    size_t capacity;
};

static uint64_t random_state;

/* splitmix64, so every platform gives the same cases */
static uint32_t random_next(void)
{
    uint64_t z = (random_state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return (uint32_t)((z ^ (z >> 31)) >> 32);
}

static int random_range(int low, int high)
{
    return low + (int)(random_next() % (uint32_t)(high - low + 1));
}

static int random_sign(void)
{
    return (random_next() & 1) ? -1 : 1;
}

static uint16_t make_header(int log2w, int log2h, int qp, int vertical)
{
    return (uint16_t)(log2w | log2h << 2 | qp << 4 | vertical << 10);
}

/* tables */

static uint16_t entry(long value)
{
    if (value < 0)
        return 0;
    return value > 65535 ? 65535 : (uint16_t)value;
}

/* bit is the cost of one bin in cost units, zero is cheaper beside fewer significant neighbors
   and each magnitude class costs about one bin more */
static void make_tables(struct rdoq_tables *tables, int bit, int jitter)
{
    int k;
    int n;

    for (k = 0; k < 3; k++) {
        tables->t[k][0] = entry(bit * (1 + 2 * k) / 4 + random_range(0, jitter));
        for (n = 1; n < 8; n++)
            tables->t[k][n] = entry(bit * (2 * n + 2 - k) / 2 + random_range(0, jitter));
    }
    tables->sign = entry(bit + random_range(-jitter, jitter));
    tables->escape = entry(bit + random_range(-jitter, jitter));
}

static void make_high_tables(struct rdoq_tables *tables)
{
    int k;
    int n;

    for (k = 0; k < 3; k++)
        for (n = 0; n < 8; n++)
            tables->t[k][n] = (uint16_t)random_range(0xF000, 0xFFFF);
    tables->sign = (uint16_t)random_range(0xF000, 0xFFFF);
    tables->escape = (uint16_t)random_range(0xF000, 0xFFFF);
}

/* entries from both ends and the middle of the range, in no order, so that bins rank unusually */
static uint16_t unordered_entry(void)
{
    static const uint16_t corners[6] = {0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF};

    switch (random_range(0, 3)) {
    case 0:
        return corners[random_range(0, 5)];
    case 1:
        return (uint16_t)random_range(0, 255);
    case 2:
        return (uint16_t)random_range(0xFF00, 0xFFFF);
    default:
        return (uint16_t)random_range(0, 0xFFFF);
    }
}

static void make_unordered_tables(struct rdoq_tables *tables)
{
    int k;
    int n;

    for (k = 0; k < 3; k++)
        for (n = 0; n < 8; n++)
            tables->t[k][n] = unordered_entry();
    tables->sign = unordered_entry();
    tables->escape = unordered_entry();
}

/* residuals */

static void set_residual(struct rdoq_block *block, int line, int position, int32_t value)
{
    if (value < -32768)
        value = -32768;
    if (value > 32767)
        value = 32767;
    if (block->vertical)
        block->residual[position][line] = value;
    else
        block->residual[line][position] = value;
}

static int32_t step_of(int qp)
{
    return rdoq_dequantize(1, qp) > 0 ? rdoq_dequantize(1, qp) : 1;
}

static int32_t laplace(int32_t scale)
{
    int32_t first = random_range(0, scale);
    int32_t second = random_range(0, scale);
    return random_sign() * (int32_t)((int64_t)first * second / (scale > 0 ? scale : 1));
}

static int32_t tie_value(int qp)
{
    int32_t rounded = random_range(1, 40);
    int32_t low = rdoq_dequantize(rounded - 1, qp);
    int32_t high = rdoq_dequantize(rounded, qp);
    return random_sign() * ((low + high) / 2 + random_range(0, 1) * ((low + high) & 1));
}

static void fill_block(struct rdoq_block *block, enum fill kind)
{
    int lines = block->vertical ? block->width : block->height;
    int positions = block->vertical ? block->height : block->width;
    int32_t step = step_of(block->qp);
    int line;

    for (line = 0; line < lines; line++) {
        int32_t run_value = random_sign() * step * random_range(0, 6);
        int32_t swing = 1;
        int position;

        for (position = 0; position < positions; position++) {
            int32_t value = 0;

            switch (kind) {
            case FILL_ZERO:
                break;
            case FILL_SMALL:
                value = (random_next() & 1) ? random_range(-3, 3) : 0;
                break;
            case FILL_LAPLACE:
                value = laplace(3 * step);
                break;
            case FILL_LARGE:
                switch (random_range(0, 7)) {
                case 0:
                    value = -32768;
                    break;
                case 1:
                    value = 32767;
                    break;
                default:
                    value = random_range(-32768, 32767);
                    break;
                }
                break;
            case FILL_EXTREME:
                switch (random_range(0, 3)) {
                case 0:
                    value = -32768;
                    break;
                case 1:
                    value = 32767;
                    break;
                case 2:
                    value = random_range(-1, 1);
                    break;
                default:
                    value = 0;
                    break;
                }
                break;
            case FILL_TIE:
                value = tie_value(block->qp);
                break;
            case FILL_SCREEN:
                if (random_range(0, 5) == 0)
                    run_value = random_sign() * step * random_range(0, 12) + random_range(-step / 2, step / 2);
                value = run_value;
                break;
            case FILL_HALF:
                value = (position & 1) ? -16385 - random_range(0, 4) : 16384 + random_range(0, 4);
                if (line & 1)
                    value = -value - 1;
                break;
            case FILL_ALTERNATE:
                value = 32767 - random_range(0, 3);
                if ((line + position) & 1)
                    value = -value - 1;
                break;
            case FILL_RAMP:
                value = position * 4096 - 16384;
                if (line & 1)
                    value = -value;
                break;
            case FILL_DROP_EVEN:
            case FILL_DROP_ODD:
                if ((line & 1) == (kind == FILL_DROP_ODD) && position % 3 == 0)
                    run_value = random_sign() * random_range(1, 6);
                if ((line & 1) != (kind == FILL_DROP_ODD))
                    value = 0;
                else if (position % 3 == 0)
                    value = run_value * step;
                else if (position % 3 == 1)
                    value = (run_value * 10 + (run_value > 0 ? 6 : -6)) * step / 10;
                else
                    value = (run_value > 0 ? -1 : 1) * random_range(55, 70) * step / 100;
                break;
            case FILL_SWING:
                if (position == 0 || random_range(0, 3) != 0)
                    swing = -swing;
                if (random_range(0, 7) == 0)
                    value = random_range(-40, 40);
                else
                    value = swing * (32768 - random_range(0, 1 << random_range(0, 14)));
                break;
            case FILL_SPREAD:
                switch (random_range(0, 5)) {
                case 0:
                    value = 0;
                    break;
                case 1:
                    value = random_range(-3, 3);
                    break;
                case 2:
                    value = random_range(-32768, 32767);
                    break;
                case 3:
                    value = 32767;
                    break;
                case 4:
                    value = -32768;
                    break;
                default:
                    value = random_range(-2000, 2000);
                    break;
                }
                break;
            default:
                break;
            }
            set_residual(block, line, position, value);
        }
    }
}

/* beat stream */

static struct rdoq_beat *stream_append(struct stream *stream)
{
    if (stream->count == stream->capacity) {
        stream->capacity = stream->capacity ? 2 * stream->capacity : 1024;
        stream->beats = realloc(stream->beats, stream->capacity * sizeof(*stream->beats));
        if (!stream->beats) {
            fprintf(stderr, "rdoq_cases: out of memory\n");
            exit(2);
        }
    }
    memset(&stream->beats[stream->count], 0, sizeof(struct rdoq_beat));
    return &stream->beats[stream->count++];
}

/* tlast_beat is the 0-based beat that carries tlast, or TLAST_NORMAL or TLAST_NONE; a beat after
   an early tlast is not sent */
static void push_block(struct stream *stream, const struct rdoq_block *block, int junk_user, int tlast_beat)
{
    int beats = block->width * block->height / 8;
    int last = tlast_beat == TLAST_NORMAL ? beats - 1 : tlast_beat;
    int n;

    for (n = 0; n < beats; n++) {
        struct rdoq_beat *beat = stream_append(stream);
        int i;

        for (i = 0; i < 8; i++) {
            int raster = 8 * n + i;
            beat->data[i] = (int16_t)block->residual[raster / block->width][raster % block->width];
        }
        beat->user = block->header;
        if (n > 0 && junk_user)
            beat->user = (uint16_t)(random_next() & RDOQ_HEADER_MASK);
        beat->last = n == last;
        if (beat->last)
            break;
    }
}

static void push_dropped(struct stream *stream, int count)
{
    int n;

    for (n = 0; n < count; n++) {
        struct rdoq_beat *beat = stream_append(stream);
        int i;
        for (i = 0; i < 8; i++)
            beat->data[i] = (int16_t)random_range(-32768, 32767);
        beat->user = (uint16_t)(random_next() & RDOQ_HEADER_MASK);
        beat->last = n == count - 1;
    }
}

static void random_block(struct rdoq_block *block, int qp, int vertical, enum fill kind)
{
    rdoq_block_init(block, make_header(random_range(0, 3), random_range(0, 3), qp, vertical));
    fill_block(block, kind);
}

static void sized_block(struct rdoq_block *block, int width, int height, int qp, int vertical, enum fill kind)
{
    int log2w = width == 4 ? 0 : width == 8 ? 1 : width == 16 ? 2 : 3;
    int log2h = height == 4 ? 0 : height == 8 ? 1 : height == 16 ? 2 : 3;

    rdoq_block_init(block, make_header(log2w, log2h, qp, vertical));
    fill_block(block, kind);
}

/* cases */

static struct rdoq_block block;

static void case_sizes(struct stream *stream, struct rdoq_tables *tables)
{
    static const enum fill kinds[4] = {FILL_SMALL, FILL_LAPLACE, FILL_LARGE, FILL_SCREEN};
    int index = 0;
    int log2h;
    int log2w;
    int vertical;

    make_tables(tables, 24, 6);
    for (log2h = 0; log2h < 4; log2h++)
        for (log2w = 0; log2w < 4; log2w++)
            for (vertical = 0; vertical < 2; vertical++) {
                rdoq_block_init(&block, make_header(log2w, log2h, random_range(0, 63), vertical));
                fill_block(&block, kinds[index++ % 4]);
                push_block(stream, &block, 0, TLAST_NORMAL);
            }
}

static void case_mixed(struct stream *stream, struct rdoq_tables *tables)
{
    int n;

    make_tables(tables, 40, 10);
    tables->t[0][3] = tables->t[0][2];
    tables->t[1][5] = tables->t[1][4];
    tables->t[2][1] = tables->t[2][0];
    for (n = 0; n < 40; n++) {
        random_block(&block, random_range(0, 63), random_range(0, 1), (enum fill)random_range(0, FILL_SCREEN));
        push_block(stream, &block, n % 3 == 1, TLAST_NORMAL);
    }
}

static void case_workload(struct stream *stream, struct rdoq_tables *tables)
{
    int n;

    make_tables(tables, 24, 4);
    for (n = 0; n < 12; n++) {
        sized_block(&block, 32, 32, random_range(22, 37), n & 1, (n % 3 == 2) ? FILL_SCREEN : FILL_LAPLACE);
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

static void case_qpmix(struct stream *stream, struct rdoq_tables *tables)
{
    static const int qps[9] = {4, 22, 37, 49, 63, 0, 1, 2, 3};
    static const enum fill kinds[4] = {FILL_LAPLACE, FILL_SCREEN, FILL_TIE, FILL_LARGE};
    int n;

    make_tables(tables, 32, 8);
    for (n = 0; n < 18; n++) {
        random_block(&block, qps[n % 9], random_range(0, 1), kinds[n % 4]);
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

static void case_framing(struct stream *stream, struct rdoq_tables *tables)
{
    int n;

    make_tables(tables, 28, 6);

    sized_block(&block, 32, 32, 27, 0, FILL_LAPLACE);
    push_block(stream, &block, 0, 63);
    sized_block(&block, 8, 8, 30, 1, FILL_LAPLACE);
    push_block(stream, &block, 0, 4);
    sized_block(&block, 16, 8, 33, 0, FILL_SCREEN);
    push_block(stream, &block, 0, TLAST_NONE);
    push_dropped(stream, 4);
    sized_block(&block, 4, 4, 12, 1, FILL_LAPLACE);
    push_block(stream, &block, 0, 0);
    sized_block(&block, 8, 4, 40, 1, FILL_SMALL);
    push_block(stream, &block, 0, TLAST_NONE);
    push_dropped(stream, 1);
    for (n = 0; n < 6; n++) {
        random_block(&block, random_range(4, 51), n & 1, (n & 2) ? FILL_SCREEN : FILL_LAPLACE);
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

static void case_short_lines(struct stream *stream, struct rdoq_tables *tables)
{
    static const int shapes[][3] = {
        {8, 16, 0}, {8, 32, 0}, {4, 32, 0}, {4, 16, 0}, {16, 8, 1}, {32, 4, 1}, {16, 4, 1}, {32, 8, 1},
        {4, 4, 0}, {4, 4, 1}, {8, 8, 0}, {8, 8, 1},
    };
    int n;

    make_tables(tables, 20, 5);
    for (n = 0; n < (int)(sizeof(shapes) / sizeof(shapes[0])); n++) {
        sized_block(&block, shapes[n][0], shapes[n][1], random_range(10, 45), shapes[n][2],
                    (n & 1) ? FILL_SCREEN : FILL_LAPLACE);
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

static void case_clip(struct stream *stream, struct rdoq_tables *tables)
{
    static const int shapes[][3] = {{4, 4, 0}, {8, 4, 1}, {16, 16, 0}, {8, 32, 1}, {32, 8, 0}, {4, 8, 1}};
    int n;

    make_tables(tables, 16, 3);
    for (n = 0; n < (int)(sizeof(shapes) / sizeof(shapes[0])); n++) {
        sized_block(&block, shapes[n][0], shapes[n][1], n == 3 ? 2 : 4, shapes[n][2], FILL_HALF);
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

static void tables_blocks(struct stream *stream)
{
    static const enum fill kinds[3] = {FILL_LAPLACE, FILL_TIE, FILL_SCREEN};
    int n;

    for (n = 0; n < 10; n++) {
        random_block(&block, random_range(4, 63), n & 1, kinds[n % 3]);
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

static void case_tables_a(struct stream *stream, struct rdoq_tables *tables)
{
    make_tables(tables, 24, 4);
    tables_blocks(stream);
}

static void case_tables_b(struct stream *stream, struct rdoq_tables *tables)
{
    make_tables(tables, 72, 12);
    tables_blocks(stream);
}

static void case_reset_after(struct stream *stream, struct rdoq_tables *tables)
{
    int n;

    make_tables(tables, 36, 9);
    for (n = 0; n < 6; n++) {
        random_block(&block, random_range(0, 63), random_range(0, 1), (enum fill)random_range(1, FILL_SCREEN));
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

/* full-scale and spread residuals at the ends of the QP range, so that costs reach the top of every sum */
static void extreme_blocks(struct stream *stream)
{
    static const int qps[9] = {4, 63, 62, 5, 57, 51, 45, 12, 33};
    static const enum fill kinds[4] = {FILL_LARGE, FILL_ALTERNATE, FILL_SPREAD, FILL_RAMP};
    int n;

    for (n = 0; n < 36; n++) {
        random_block(&block, n < 27 ? qps[n % 9] : random_range(0, 63), random_range(0, 1), kinds[n % 4]);
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

static void case_high_tables(struct stream *stream, struct rdoq_tables *tables)
{
    make_high_tables(tables);
    extreme_blocks(stream);
}

static void case_unordered_tables(struct stream *stream, struct rdoq_tables *tables)
{
    make_unordered_tables(tables);
    extreme_blocks(stream);
}

/* on every other line a level held for a position, then a small residual of the other sign, so that a choice of the
   lower candidate without significance is followed by a choice of zero */
static void case_drops(struct stream *stream, struct rdoq_tables *tables)
{
    int n;

    make_tables(tables, 72, 8);
    for (n = 0; n < 24; n++) {
        random_block(&block, random_range(4, 51), random_range(0, 1), (n & 1) ? FILL_DROP_ODD : FILL_DROP_EVEN);
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

/* QP 4, and full-scale residuals whose sign swings along the line, so that differences of candidates need 17 bits, the
   decoder's BDPCM differences clip and the lanes' cost differences saturate in both directions */
static void case_full_scale(struct stream *stream, struct rdoq_tables *tables)
{
    int n;

    make_unordered_tables(tables);
    tables->escape = 0xFFFF;
    for (n = 0; n < 16; n++) {
        random_block(&block, n % 4 == 3 ? random_range(0, 3) : 4, n & 1, n % 3 == 2 ? FILL_ALTERNATE : FILL_SWING);
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

/* residuals whose upper and lower candidates, both 7 or more, differ in cost by 2^17 or more with E at 0xFFFF, so
   that the lane's upper-against-lower difference after a level-0 choice saturates upwards. Running the lane's
   arithmetic over every 16-bit residual at QP 4 to 63 finds these seven and no others, each needing E of at least
   65,438. */
struct saturating_set {
    int qp;
    int count;
    int32_t residual[4];
};

static const struct saturating_set saturating[3] = {
    {5, 4, {-18438, -9222, 9222, 18438}},
    {11, 1, {18444}},
    {23, 2, {-18481, 18481}},
};

/* both candidates take T[k][7] and S, so the whole cost difference is the one the lane saturates */
static int saturates(int qp, int32_t residual, const struct rdoq_tables *tables)
{
    int32_t candidate[3];
    int64_t upper;
    int64_t lower;

    rdoq_candidates(residual, qp, candidate);
    if (candidate[1] > -7 && candidate[1] < 7)
        return 0;
    upper = (int64_t)rdoq_distortion(residual, candidate[2], qp) + rdoq_rate(candidate[2], 0, tables);
    lower = (int64_t)rdoq_distortion(residual, candidate[1], qp) + rdoq_rate(candidate[1], 0, tables);
    return upper - lower >= 131072;
}

/* lane 5 takes line 5 of every strip of eight lines at eight lanes; with every_position clear the residuals sit on
   even positions after a zero, so that lane 5 compares them after a choice of level 0 */
static void saturation_blocks(struct stream *stream, const struct rdoq_tables *tables, int every_position,
                              enum fill kind)
{
    static const int shapes[15][3] = {
        {8, 8, 0}, {8, 16, 1}, {16, 8, 0}, {16, 16, 1}, {8, 32, 0}, {32, 8, 1}, {16, 32, 0}, {32, 16, 1},
        {32, 32, 0}, {32, 32, 1}, {16, 16, 0}, {8, 8, 1}, {32, 16, 0}, {16, 32, 1}, {32, 32, 0},
    };
    int n;
    int i;

    for (n = 0; n < 3; n++)
        for (i = 0; i < saturating[n].count; i++)
            if (!saturates(saturating[n].qp, saturating[n].residual[i], tables)) {
                fprintf(stderr, "rdoq_cases: residual %d at QP %d no longer saturates\n",
                        (int)saturating[n].residual[i], saturating[n].qp);
                exit(1);
            }

    for (n = 0; n < 15; n++) {
        const struct saturating_set *set = &saturating[n % 3];
        int lines;
        int positions;
        int line;

        sized_block(&block, shapes[n][0], shapes[n][1], set->qp, shapes[n][2], kind);
        lines = block.vertical ? block.width : block.height;
        positions = block.vertical ? block.height : block.width;
        for (line = 5; line < lines; line += 8) {
            int position;
            for (position = 0; position < positions; position++) {
                int32_t value = 0;
                if (every_position || position % 2 == 0)
                    value = set->residual[random_range(0, set->count - 1)];
                set_residual(&block, line, position, value);
            }
        }
        push_block(stream, &block, 0, TLAST_NORMAL);
    }
}

static void case_saturation_a(struct stream *stream, struct rdoq_tables *tables)
{
    make_tables(tables, 24, 6);
    tables->escape = 0xFFFF;
    saturation_blocks(stream, tables, 0, FILL_LAPLACE);
}

static void case_saturation_b(struct stream *stream, struct rdoq_tables *tables)
{
    make_unordered_tables(tables);
    tables->escape = 0xFFFF;
    saturation_blocks(stream, tables, 1, FILL_LARGE);
}

struct case_entry {
    const char *name;
    uint64_t seed;
    void (*build)(struct stream *, struct rdoq_tables *);
};

/* tables_a and tables_b share a seed, so their blocks are equal */
static const struct case_entry cases[] = {
    {"sizes", 0x4B520001, case_sizes},
    {"mixed", 0x4B520002, case_mixed},
    {"workload", 0x4B520003, case_workload},
    {"qpmix", 0x4B520004, case_qpmix},
    {"framing", 0x4B520005, case_framing},
    {"short_lines", 0x4B520006, case_short_lines},
    {"clip", 0x4B520007, case_clip},
    {"tables_a", 0x4B520008, case_tables_a},
    {"tables_b", 0x4B520008, case_tables_b},
    {"reset_after", 0x4B520009, case_reset_after},
    {"high_tables", 0x4B52000A, case_high_tables},
    {"unordered_tables", 0x4B52000B, case_unordered_tables},
    {"drops", 0x4B52000C, case_drops},
    {"full_scale", 0x4B52000D, case_full_scale},
    {"saturation_a", 0x4B52000E, case_saturation_a},
    {"saturation_b", 0x4B52000F, case_saturation_b},
};

static uint32_t stream_digest(const struct stream *stream, const struct rdoq_tables *tables, int lanes)
{
    struct rdoq_output output;
    uint32_t digest = 2166136261u;
    size_t n;
    int i;

    rdoq_output_init(&output);
    rdoq_run_stream(stream->beats, stream->count, tables, lanes, 0, &output);
    for (n = 0; n < output.level_count; n++)
        for (i = 0; i < 8; i++)
            digest = (digest ^ (uint16_t)output.level_beats[n].data[i]) * 16777619u;
    rdoq_output_free(&output);
    return digest;
}

int main(int argc, char **argv)
{
    uint32_t digest_a = 0;
    size_t n;
    int lanes;

    if (argc != 3) {
        fprintf(stderr, "usage: rdoq_cases FOLDER LANES\n");
        return 2;
    }
    lanes = atoi(argv[2]);
    if (lanes != 4 && lanes != 8) {
        fprintf(stderr, "rdoq_cases: LANES must be 4 or 8\n");
        return 2;
    }
    if (mkdir(argv[1], 0777) != 0 && errno != EEXIST) {
        fprintf(stderr, "rdoq_cases: cannot make %s: %s\n", argv[1], strerror(errno));
        return 1;
    }

    for (n = 0; n < sizeof(cases) / sizeof(cases[0]); n++) {
        struct stream stream = {NULL, 0, 0};
        struct rdoq_tables tables;
        char folder[4096];

        random_state = cases[n].seed;
        cases[n].build(&stream, &tables);

        /* blocks.hex holds a beat index in 16 bits */
        if (stream.count > 65536) {
            fprintf(stderr, "rdoq_cases: %s has %zu beats\n", cases[n].name, stream.count);
            return 1;
        }

        /* the table pair is useful only where the tables move decisions */
        if (strcmp(cases[n].name, "tables_a") == 0)
            digest_a = stream_digest(&stream, &tables, lanes);
        if (strcmp(cases[n].name, "tables_b") == 0 && stream_digest(&stream, &tables, lanes) == digest_a) {
            fprintf(stderr, "rdoq_cases: tables_b decides as tables_a does\n");
            return 1;
        }

        snprintf(folder, sizeof(folder), "%s/%s", argv[1], cases[n].name);
        if (rdoq_write_case(folder, &tables, stream.beats, stream.count, lanes, 0) != 0)
            return 1;
        printf("%-16s %6zu res beats\n", cases[n].name, stream.count);
        free(stream.beats);
    }
    return 0;
}
