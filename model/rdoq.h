#ifndef RDOQ_H
#define RDOQ_H

#include <stddef.h>
#include <stdint.h>

#define RDOQ_COST_MAX 0xFFFFFFFFu
#define RDOQ_SIZE_MAX 32
#define RDOQ_HEADER_MASK 0x7FFu

struct rdoq_tables {
    uint16_t t[3][8];
    uint16_t sign;
    uint16_t escape;
};

struct rdoq_block {
    uint16_t header;
    int width;
    int height;
    int qp;
    int vertical;
    int32_t residual[RDOQ_SIZE_MAX][RDOQ_SIZE_MAX];
};

/* arrays indexed [line][position] */
struct rdoq_decision {
    int lines;
    int positions;
    int32_t level[RDOQ_SIZE_MAX][RDOQ_SIZE_MAX];
    int32_t coded[RDOQ_SIZE_MAX][RDOQ_SIZE_MAX];
    int32_t rec[RDOQ_SIZE_MAX][RDOQ_SIZE_MAX];
    uint8_t choice[RDOQ_SIZE_MAX][RDOQ_SIZE_MAX];
    uint8_t significant[RDOQ_SIZE_MAX][RDOQ_SIZE_MAX];
    uint32_t position_cost[RDOQ_SIZE_MAX][RDOQ_SIZE_MAX];
    uint32_t cost;
};

struct rdoq_beat {
    int16_t data[8];
    uint16_t user;
    int last;
};

struct rdoq_block_record {
    size_t last_beat;
    uint16_t header;
    int framing_error;
    uint32_t cost;
};

struct rdoq_output {
    struct rdoq_beat *level_beats;
    size_t level_count;
    struct rdoq_beat *rec_beats;
    size_t rec_count;
    struct rdoq_block_record *blocks;
    size_t block_count;
    size_t accepted_beats;
    int stopped;
    size_t capacity_level;
    size_t capacity_rec;
    size_t capacity_blocks;
};

extern const int32_t rdoq_quant_scale[6];
extern const int32_t rdoq_level_scale[6];

int rdoq_effective_qp(int qp);
int32_t rdoq_clip16(int64_t value);
int64_t rdoq_floor_shift(int64_t value, int shift);

int32_t rdoq_quantize(int32_t residual, int qp);
void rdoq_candidates(int32_t residual, int qp, int32_t candidate[3]);
int32_t rdoq_dequantize(int32_t level, int qp);
uint32_t rdoq_distortion(int32_t residual, int32_t level, int qp);

int rdoq_eg0_length(uint32_t value);
uint32_t rdoq_rate(int32_t difference, int context, const struct rdoq_tables *tables);
uint32_t rdoq_cost_add(uint32_t a, uint32_t b);

void rdoq_block_init(struct rdoq_block *block, uint16_t header);
int32_t rdoq_block_residual(const struct rdoq_block *block, int line, int position);
void rdoq_decide_block(const struct rdoq_block *block, const struct rdoq_tables *tables,
                       struct rdoq_decision *decision);

int rdoq_diagonal_scan(int width, int height, int order[][2]);
size_t rdoq_level_beats(const struct rdoq_block *block, const struct rdoq_decision *decision,
                        struct rdoq_beat *beats);
size_t rdoq_rec_beats(const struct rdoq_decision *decision, int lanes, struct rdoq_beat *beats);

void rdoq_output_init(struct rdoq_output *output);
void rdoq_output_free(struct rdoq_output *output);
void rdoq_run_stream(const struct rdoq_beat *beats, size_t count, const struct rdoq_tables *tables,
                     int lanes, int stop_on_error, struct rdoq_output *output);

#endif
