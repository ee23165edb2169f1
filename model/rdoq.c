#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "rdoq.h"

const int32_t rdoq_quant_scale[6] = {26214, 23302, 20560, 18396, 16384, 14564};
const int32_t rdoq_level_scale[6] = {40, 45, 51, 57, 64, 72};

int rdoq_effective_qp(int qp)
{
    return qp < 4 ? 4 : qp;
}

int32_t rdoq_clip16(int64_t value)
{
    if (value < -32768)
        return -32768;
    if (value > 32767)
        return 32767;
    return (int32_t)value;
}

/* right shift of a signed value rounding towards minus infinity, independent of the compiler */
int64_t rdoq_floor_shift(int64_t value, int shift)
{
    if (value >= 0)
        return value >> shift;
    return -((-value + ((int64_t)1 << shift) - 1) >> shift);
}

/* quantization */

int32_t rdoq_quantize(int32_t residual, int qp)
{
    int q = rdoq_effective_qp(qp);
    int s = q / 6;
    int64_t magnitude = residual < 0 ? -(int64_t)residual : residual;
    int64_t level = (magnitude * rdoq_quant_scale[q % 6] + ((int64_t)1 << (13 + s))) >> (14 + s);
    return level > 32767 ? 32767 : (int32_t)level;
}

void rdoq_candidates(int32_t residual, int qp, int32_t candidate[3])
{
    int32_t rounded = rdoq_quantize(residual, qp);
    int32_t lower = rounded > 0 ? rounded - 1 : 0;
    int32_t sign = residual < 0 ? -1 : 1;

    candidate[0] = 0;
    candidate[1] = sign * lower;
    candidate[2] = sign * rounded;
}

int32_t rdoq_dequantize(int32_t level, int qp)
{
    int q = rdoq_effective_qp(qp);
    int s = q / 6;
    int64_t scaled = (int64_t)level * 16 * rdoq_level_scale[q % 6] * ((int64_t)1 << s);
    return rdoq_clip16(rdoq_floor_shift(scaled + 512, 10));
}

uint32_t rdoq_distortion(int32_t residual, int32_t level, int qp)
{
    int q = rdoq_effective_qp(qp);
    int s = q / 6;
    int64_t error = (int64_t)residual - rdoq_dequantize(level, qp);
    int64_t step_error;

    if (error < 0)
        error = -error;
    step_error = (error * rdoq_quant_scale[q % 6]) >> (10 + s);
    if (step_error >= 65536)
        return RDOQ_COST_MAX;
    return (uint32_t)(step_error * step_error);
}

/* rate */

int rdoq_eg0_length(uint32_t value)
{
    uint64_t code = (uint64_t)value + 1;
    int exponent = 0;

    while (code > 1) {
        code >>= 1;
        exponent++;
    }
    return 2 * exponent + 1;
}

uint32_t rdoq_rate(int32_t difference, int context, const struct rdoq_tables *tables)
{
    uint32_t magnitude = difference < 0 ? (uint32_t)(-(int64_t)difference) : (uint32_t)difference;
    uint32_t rate;

    if (magnitude == 0)
        return tables->t[context][0];
    rate = rdoq_cost_add(tables->t[context][magnitude < 7 ? magnitude : 7], tables->sign);
    if (magnitude >= 7) {
        uint64_t escape = (uint64_t)tables->escape * (uint64_t)rdoq_eg0_length(magnitude - 7);
        rate = rdoq_cost_add(rate, escape > RDOQ_COST_MAX ? RDOQ_COST_MAX : (uint32_t)escape);
    }
    return rate;
}

uint32_t rdoq_cost_add(uint32_t a, uint32_t b)
{
    uint64_t sum = (uint64_t)a + b;
    return sum > RDOQ_COST_MAX ? RDOQ_COST_MAX : (uint32_t)sum;
}

/* block decision */

void rdoq_block_init(struct rdoq_block *block, uint16_t header)
{
    memset(block, 0, sizeof(*block));
    block->header = header & RDOQ_HEADER_MASK;
    block->width = 4 << (header & 3);
    block->height = 4 << ((header >> 2) & 3);
    block->qp = (header >> 4) & 63;
    block->vertical = (header >> 10) & 1;
}

int32_t rdoq_block_residual(const struct rdoq_block *block, int line, int position)
{
    return block->vertical ? block->residual[position][line] : block->residual[line][position];
}

void rdoq_decide_block(const struct rdoq_block *block, const struct rdoq_tables *tables,
                       struct rdoq_decision *decision)
{
    int lines = block->vertical ? block->width : block->height;
    int positions = block->vertical ? block->height : block->width;
    int line;

    memset(decision, 0, sizeof(*decision));
    decision->lines = lines;
    decision->positions = positions;

    for (line = 0; line < lines; line++) {
        int32_t previous[3] = {0, 0, 0};
        int previous_choice = 0;
        int previous_significant = 0;
        int32_t decoder = 0;
        int position;

        for (position = 0; position < positions; position++) {
            int32_t residual = rdoq_block_residual(block, line, position);
            int neighbor = line > 0 ? decision->significant[line - 1][position] : 0;
            int context = previous_significant + neighbor;
            int32_t candidate[3];
            uint32_t best_cost = 0;
            int best = 0;
            int c;

            rdoq_candidates(residual, block->qp, candidate);

            /* strict compare keeps the lower index on a tie */
            for (c = 0; c < 3; c++) {
                int32_t difference = candidate[c] - previous[previous_choice];
                uint32_t cost = rdoq_cost_add(rdoq_distortion(residual, candidate[c], block->qp),
                                              rdoq_rate(difference, context, tables));
                if (c == 0 || cost < best_cost) {
                    best_cost = cost;
                    best = c;
                }
            }

            decision->choice[line][position] = (uint8_t)best;
            decision->level[line][position] = candidate[best];
            decision->significant[line][position] = candidate[best] != previous[previous_choice];
            decision->position_cost[line][position] = best_cost;
            decision->cost = rdoq_cost_add(decision->cost, best_cost);

            decision->coded[line][position] = rdoq_clip16((int64_t)candidate[best] - decoder);
            decoder = rdoq_clip16((int64_t)decoder + decision->coded[line][position]);
            decision->rec[line][position] = rdoq_dequantize(decoder, block->qp);

            previous_choice = best;
            previous_significant = decision->significant[line][position];
            memcpy(previous, candidate, sizeof(previous));
        }
    }
}

/* level order */

int rdoq_diagonal_scan(int width, int height, int order[][2])
{
    int count = 0;
    int diagonal;

    for (diagonal = 0; count < width * height; diagonal++) {
        int x;
        for (x = 0; x <= diagonal; x++) {
            int y = diagonal - x;
            if (x < width && y < height) {
                order[count][0] = x;
                order[count][1] = y;
                count++;
            }
        }
    }
    return count;
}

size_t rdoq_level_beats(const struct rdoq_block *block, const struct rdoq_decision *decision,
                        struct rdoq_beat *beats)
{
    int subblock_order[64][2];
    int position_order[16][2];
    int subblocks = rdoq_diagonal_scan(block->width / 4, block->height / 4, subblock_order);
    size_t count = 0;
    int n;

    rdoq_diagonal_scan(4, 4, position_order);

    for (n = 0; n < subblocks; n++) {
        int half;
        for (half = 0; half < 2; half++) {
            struct rdoq_beat *beat = &beats[count++];
            int i;
            for (i = 0; i < 8; i++) {
                int x = 4 * subblock_order[n][0] + position_order[8 * half + i][0];
                int y = 4 * subblock_order[n][1] + position_order[8 * half + i][1];
                int line = block->vertical ? x : y;
                int position = block->vertical ? y : x;
                beat->data[i] = (int16_t)decision->coded[line][position];
            }
            beat->user = block->header;
            beat->last = 0;
        }
    }
    beats[count - 1].last = 1;
    return count;
}

/* reconstruction packing */

size_t rdoq_rec_beats(const struct rdoq_decision *decision, int lanes, struct rdoq_beat *beats)
{
    int strip_lines = decision->lines < lanes ? decision->lines : lanes;
    int step = 8 / strip_lines;
    size_t count = 0;
    int strip;

    for (strip = 0; strip < decision->lines / strip_lines; strip++) {
        int position;
        for (position = 0; position < decision->positions; position += step) {
            struct rdoq_beat *beat = &beats[count++];
            int i;
            memset(beat, 0, sizeof(*beat));
            for (i = 0; i < 8; i++) {
                int line = strip * strip_lines + i % strip_lines;
                beat->data[i] = (int16_t)decision->rec[line][position + i / strip_lines];
            }
        }
    }
    beats[count - 1].last = 1;
    return count;
}

/* framing */

void rdoq_output_init(struct rdoq_output *output)
{
    memset(output, 0, sizeof(*output));
}

void rdoq_output_free(struct rdoq_output *output)
{
    free(output->level_beats);
    free(output->rec_beats);
    free(output->blocks);
    rdoq_output_init(output);
}

static void *grow(void *array, size_t *capacity, size_t needed, size_t element)
{
    if (needed <= *capacity)
        return array;
    while (*capacity < needed)
        *capacity = *capacity ? 2 * *capacity : 256;
    array = realloc(array, *capacity * element);
    if (!array) {
        fprintf(stderr, "rdoq: out of memory\n");
        exit(2);
    }
    return array;
}

static void emit_block(const struct rdoq_block *block, const struct rdoq_tables *tables, int lanes,
                       size_t last_beat, int framing_error, struct rdoq_output *output)
{
    static struct rdoq_decision decision;
    size_t beats = (size_t)(block->width * block->height / 8);
    struct rdoq_block_record *record;

    rdoq_decide_block(block, tables, &decision);

    output->level_beats = grow(output->level_beats, &output->capacity_level,
                               output->level_count + beats, sizeof(struct rdoq_beat));
    output->level_count += rdoq_level_beats(block, &decision, output->level_beats + output->level_count);

    output->rec_beats = grow(output->rec_beats, &output->capacity_rec,
                             output->rec_count + beats, sizeof(struct rdoq_beat));
    output->rec_count += rdoq_rec_beats(&decision, lanes, output->rec_beats + output->rec_count);

    output->blocks = grow(output->blocks, &output->capacity_blocks, output->block_count + 1,
                          sizeof(struct rdoq_block_record));
    record = &output->blocks[output->block_count++];
    record->last_beat = last_beat;
    record->header = block->header;
    record->framing_error = framing_error;
    record->cost = decision.cost;
}

/* a block still open at the end of the stream gives no output, because the block would still be
   waiting for its beats. With stop_on_error nothing is accepted after the first framing error except
   the beats that a missing tlast drops. */
void rdoq_run_stream(const struct rdoq_beat *beats, size_t count, const struct rdoq_tables *tables,
                     int lanes, int stop_on_error, struct rdoq_output *output)
{
    static struct rdoq_block block;
    int dropping = 0;
    int stopped = 0;
    size_t index = 0;

    while (index < count) {
        size_t expected;
        size_t received = 0;
        int framing_error = 0;
        int complete = 0;

        if (dropping) {
            dropping = !beats[index].last;
            index++;
            continue;
        }
        if (stopped)
            break;

        rdoq_block_init(&block, beats[index].user);
        expected = (size_t)(block.width * block.height / 8);

        while (index < count) {
            const struct rdoq_beat *beat = &beats[index];
            int i;
            for (i = 0; i < 8; i++) {
                int raster = (int)(8 * received) + i;
                block.residual[raster / block.width][raster % block.width] = beat->data[i];
            }
            received++;
            index++;
            if (beat->last) {
                framing_error = received < expected;
                complete = 1;
                break;
            }
            if (received == expected) {
                framing_error = 1;
                dropping = 1;
                complete = 1;
                break;
            }
        }

        if (complete)
            emit_block(&block, tables, lanes, index - 1, framing_error, output);
        stopped = stop_on_error && framing_error;
    }

    output->accepted_beats = index;
    output->stopped = stopped;
}
