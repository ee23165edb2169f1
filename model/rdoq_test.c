#include <stdio.h>
#include <string.h>

#include "rdoq.h"

static int passed;
static int failed;

static void check(int line, const char *name, int64_t actual, int64_t expected)
{
    if (actual == expected) {
        passed++;
        return;
    }
    failed++;
    printf("FAIL line %d: %s: got %lld, expected %lld\n", line, name, (long long)actual, (long long)expected);
}

/* one check a line with the expected value last, so a scratch copy can alter it */
#define CHECK(name, actual, expected) check(__LINE__, name, (int64_t)(actual), (int64_t)(expected))

/* T[k][n] = 100 k + 10 n + 5, S = 256, E = 300 */
static void reference_tables(struct rdoq_tables *tables)
{
    int k;
    int n;

    for (k = 0; k < 3; k++)
        for (n = 0; n < 8; n++)
            tables->t[k][n] = (uint16_t)(100 * k + 10 * n + 5);
    tables->sign = 256;
    tables->escape = 300;
}

static struct rdoq_block block;
static struct rdoq_decision decision;
static struct rdoq_beat beats[256];

static void test_quantize(void)
{
    int32_t candidate[3];

    /* qp 4: Q 16384, s 0, so R = a */
    CHECK("quantize qp4 100", rdoq_quantize(100, 4), 100);
    CHECK("quantize qp4 0", rdoq_quantize(0, 4), 0);
    CHECK("quantize qp4 32767", rdoq_quantize(32767, 4), 32767);
    CHECK("quantize qp4 -32768 clips", rdoq_quantize(-32768, 4), 32767);
    CHECK("quantize qp0 acts as 4", rdoq_quantize(-77, 0), 77);
    CHECK("quantize qp3 acts as 4", rdoq_quantize(513, 3), 513);

    /* qp 22: Q 16384, s 3, R = (16384 a + 2^16) >> 17 = floor(a / 8 + 1/2) */
    CHECK("quantize qp22 1000", rdoq_quantize(1000, 22), 125);
    CHECK("quantize qp22 12", rdoq_quantize(12, 22), 2);
    CHECK("quantize qp22 11", rdoq_quantize(11, 22), 1);
    CHECK("quantize qp22 4", rdoq_quantize(4, 22), 1);
    CHECK("quantize qp22 3", rdoq_quantize(3, 22), 0);
    CHECK("quantize qp22 -20", rdoq_quantize(-20, 22), 3);

    /* qp 37: Q 23302, s 6; 23 * 23302 + 2^19 = 1060234 >= 2^20, 22 * 23302 + 2^19 = 1036932 < 2^20 */
    CHECK("quantize qp37 1000", rdoq_quantize(1000, 37), 22);
    CHECK("quantize qp37 23", rdoq_quantize(23, 37), 1);
    CHECK("quantize qp37 22", rdoq_quantize(22, 37), 0);

    /* qp 49: Q 23302, s 8; 5000 * 23302 + 2^21 = 118607152, >> 22 gives 28 */
    CHECK("quantize qp49 -5000", rdoq_quantize(-5000, 49), 28);

    /* qp 63: Q 18396, s 10; 456 * 18396 + 2^23 = 16777184 < 2^24, 457 gives 16795580 */
    CHECK("quantize qp63 32767", rdoq_quantize(32767, 63), 36);
    CHECK("quantize qp63 -32768", rdoq_quantize(-32768, 63), 36);
    CHECK("quantize qp63 456", rdoq_quantize(456, 63), 0);
    CHECK("quantize qp63 457", rdoq_quantize(457, 63), 1);

    rdoq_candidates(-20, 22, candidate);
    CHECK("candidate 0 of -20 qp22", candidate[0], 0);
    CHECK("candidate 1 of -20 qp22", candidate[1], -2);
    CHECK("candidate 2 of -20 qp22", candidate[2], -3);
    rdoq_candidates(1, 4, candidate);
    CHECK("candidate 1 of 1 qp4", candidate[1], 0);
    CHECK("candidate 2 of 1 qp4", candidate[2], 1);
    rdoq_candidates(-32768, 4, candidate);
    CHECK("candidate 1 of -32768 qp4", candidate[1], -32766);
    CHECK("candidate 2 of -32768 qp4", candidate[2], -32767);
}

static void test_dequantize(void)
{
    /* qp 4: 16 * 64 = 1024, so dq(c) = c */
    CHECK("dequantize qp4 100", rdoq_dequantize(100, 4), 100);
    CHECK("dequantize qp4 -32767", rdoq_dequantize(-32767, 4), -32767);
    CHECK("dequantize qp4 -32768", rdoq_dequantize(-32768, 4), -32768);

    /* qp 5: 16 * 72 = 1152; (4608 + 512) >> 10 = 5 but (-4608 + 512) >> 10 = -4 */
    CHECK("dequantize qp5 3", rdoq_dequantize(3, 5), 3);
    CHECK("dequantize qp5 -3", rdoq_dequantize(-3, 5), -3);
    CHECK("dequantize qp5 4", rdoq_dequantize(4, 5), 5);
    CHECK("dequantize qp5 -4", rdoq_dequantize(-4, 5), -4);

    /* qp 22: 16 * 64 * 8 / 1024 = 8 */
    CHECK("dequantize qp22 125", rdoq_dequantize(125, 22), 1000);
    CHECK("dequantize qp22 -3", rdoq_dequantize(-3, 22), -24);

    /* qp 37: 16 * 45 * 64 / 1024 = 45 */
    CHECK("dequantize qp37 22", rdoq_dequantize(22, 37), 990);
    CHECK("dequantize qp37 -1", rdoq_dequantize(-1, 37), -45);

    /* qp 49: 16 * 45 * 256 / 1024 = 180 */
    CHECK("dequantize qp49 -28", rdoq_dequantize(-28, 49), -5040);

    /* qp 63: 16 * 57 * 1024 / 1024 = 912, and 36 * 912 = 32832 clips */
    CHECK("dequantize qp63 35", rdoq_dequantize(35, 63), 31920);
    CHECK("dequantize qp63 36", rdoq_dequantize(36, 63), 32767);
    CHECK("dequantize qp63 -36", rdoq_dequantize(-36, 63), -32768);
    CHECK("dequantize qp63 32767", rdoq_dequantize(32767, 63), 32767);
}

static void test_distortion(void)
{
    /* qp 4: es = 16 |e| */
    CHECK("distortion qp4 exact", rdoq_distortion(100, 100, 4), 0);
    CHECK("distortion qp4 one off", rdoq_distortion(100, 99, 4), 256);
    CHECK("distortion qp4 zero", rdoq_distortion(100, 0, 4), 2560000);
    CHECK("distortion qp4 4095", rdoq_distortion(4095, 0, 4), 4292870400ll);
    CHECK("distortion qp4 4096 saturates", rdoq_distortion(4096, 0, 4), 0xFFFFFFFFll);
    CHECK("distortion qp4 -32768", rdoq_distortion(-32768, -32767, 4), 256);

    /* qp 22: es = 2 |e| */
    CHECK("distortion qp22 1000 124", rdoq_distortion(1000, 124, 22), 256);
    CHECK("distortion qp22 1000 0", rdoq_distortion(1000, 0, 22), 4000000);
    CHECK("distortion qp22 -20 -2", rdoq_distortion(-20, -2, 22), 64);
    CHECK("distortion qp22 -20 -3", rdoq_distortion(-20, -3, 22), 64);

    /* qp 37: es = 23302 |e| >> 16; 1000 gives 355, 55 gives 19, 10 gives 3 */
    CHECK("distortion qp37 1000 0", rdoq_distortion(1000, 0, 37), 126025);
    CHECK("distortion qp37 1000 21", rdoq_distortion(1000, 21, 37), 361);
    CHECK("distortion qp37 1000 22", rdoq_distortion(1000, 22, 37), 9);

    /* qp 49: es = 23302 |e| >> 18; 5000 gives 444, 140 gives 12, 40 gives 3 */
    CHECK("distortion qp49 -5000 0", rdoq_distortion(-5000, 0, 49), 197136);
    CHECK("distortion qp49 -5000 -27", rdoq_distortion(-5000, -27, 49), 144);
    CHECK("distortion qp49 -5000 -28", rdoq_distortion(-5000, -28, 49), 9);

    /* qp 63: es = 18396 |e| >> 20; 32767 gives 574, 847 gives 14, 1000 gives 17, 88 gives 1 */
    CHECK("distortion qp63 32767 0", rdoq_distortion(32767, 0, 63), 329476);
    CHECK("distortion qp63 32767 35", rdoq_distortion(32767, 35, 63), 196);
    CHECK("distortion qp63 32767 36", rdoq_distortion(32767, 36, 63), 0);
    CHECK("distortion qp63 1000 0", rdoq_distortion(1000, 0, 63), 289);
    CHECK("distortion qp63 1000 1", rdoq_distortion(1000, 1, 63), 1);
}

static void test_rate(void)
{
    struct rdoq_tables tables;

    CHECK("eg0 0", rdoq_eg0_length(0), 1);
    CHECK("eg0 1", rdoq_eg0_length(1), 3);
    CHECK("eg0 2", rdoq_eg0_length(2), 3);
    CHECK("eg0 3", rdoq_eg0_length(3), 5);
    CHECK("eg0 6", rdoq_eg0_length(6), 5);
    CHECK("eg0 7", rdoq_eg0_length(7), 7);
    CHECK("eg0 14", rdoq_eg0_length(14), 7);
    CHECK("eg0 15", rdoq_eg0_length(15), 9);
    CHECK("eg0 65527", rdoq_eg0_length(65527), 31);

    reference_tables(&tables);
    CHECK("rate 0 k0", rdoq_rate(0, 0, &tables), 5);
    CHECK("rate 0 k2", rdoq_rate(0, 2, &tables), 205);
    CHECK("rate 1 k0", rdoq_rate(1, 0, &tables), 271);
    CHECK("rate -6 k1", rdoq_rate(-6, 1, &tables), 421);
    CHECK("rate 7 k0", rdoq_rate(7, 0, &tables), 631);
    CHECK("rate -8 k2", rdoq_rate(-8, 2, &tables), 1431);
    CHECK("rate 10 k1", rdoq_rate(10, 1, &tables), 1931);
    CHECK("rate -65534 k2", rdoq_rate(-65534, 2, &tables), 9831);
}

static void test_saturation(void)
{
    struct rdoq_tables tables;

    memset(&tables, 0xFF, sizeof(tables));
    CHECK("cost add 1 2", rdoq_cost_add(1, 2), 3);
    CHECK("cost add exact top", rdoq_cost_add(0xFFFFFF00u, 0xFF), 0xFFFFFFFFll);
    CHECK("cost add one over", rdoq_cost_add(0xFFFFFF00u, 0x100), 0xFFFFFFFFll);
    CHECK("cost add both top", rdoq_cost_add(0xFFFFFFFFu, 0xFFFFFFFFu), 0xFFFFFFFFll);

    /* 65535 (2 + 31) = 2162655 */
    CHECK("rate with full tables", rdoq_rate(-65534, 2, &tables), 2162655);
    CHECK("cost of large distortion", rdoq_cost_add(rdoq_distortion(4095, 0, 4), rdoq_rate(-65534, 2, &tables)), 0xFFFFFFFFll);

    /* a saturated distortion keeps the cost at the top whatever the rate */
    CHECK("cost of saturated distortion", rdoq_cost_add(rdoq_distortion(-5000, 0, 4), rdoq_rate(0, 0, &tables)), 0xFFFFFFFFll);
}

static void test_ties(void)
{
    struct rdoq_tables tables;

    /* qp 22, r = -20: D is 1600, 64, 64, and T[0][2] = T[0][3] makes J 1605, 345, 345 */
    reference_tables(&tables);
    tables.t[0][3] = tables.t[0][2];
    rdoq_block_init(&block, 0 | 0 << 2 | 22 << 4 | 0 << 10);
    block.residual[0][0] = -20;
    rdoq_decide_block(&block, &tables, &decision);
    CHECK("tie R-1 against R: choice", decision.choice[0][0], 1);
    CHECK("tie R-1 against R: level", decision.level[0][0], -2);
    CHECK("tie R-1 against R: cost", decision.position_cost[0][0], 345);

    /* qp 4, r = 1: T[0][0] = T[0][1] = 0 makes J 256, 256, 256 */
    tables.t[0][0] = 0;
    tables.t[0][1] = 0;
    rdoq_block_init(&block, 0 | 0 << 2 | 4 << 4 | 1 << 10);
    block.residual[0][0] = 1;
    rdoq_decide_block(&block, &tables, &decision);
    CHECK("tie zero against R: choice", decision.choice[0][0], 0);
    CHECK("tie zero against R: level", decision.level[0][0], 0);
    CHECK("tie zero against R: cost", decision.position_cost[0][0], 256);
}

static void test_decoder_clip(void)
{
    struct rdoq_tables tables;

    /* 4x4 horizontal at qp 4, row 0 = 16384, -16385, 0, 0 and zeros below.
       position 0: v = 16384, eg0(16377) = 27, J = 75 + 256 + 8100 = 8431
       position 1: k 1, v = -32769, eg0(32762) = 29, J = 175 + 256 + 8700 = 9131
       position 2: k 1, v = 16385, eg0(16378) = 27, J = 8531
       position 3: k 1, J = 105; row 1 k = 1, 1, 1, 0 gives 320; rows 2 and 3 give 40 */
    reference_tables(&tables);
    rdoq_block_init(&block, 0 | 0 << 2 | 4 << 4 | 0 << 10);
    block.residual[0][0] = 16384;
    block.residual[0][1] = -16385;
    rdoq_decide_block(&block, &tables, &decision);
    CHECK("clip level 0", decision.level[0][0], 16384);
    CHECK("clip level 1", decision.level[0][1], -16385);
    CHECK("clip coded 0", decision.coded[0][0], 16384);
    CHECK("clip coded 1", decision.coded[0][1], -32768);
    CHECK("clip coded 2", decision.coded[0][2], 16384);
    CHECK("clip coded 3", decision.coded[0][3], 0);
    CHECK("clip rec 1", decision.rec[0][1], -16384);
    CHECK("clip rec 2", decision.rec[0][2], 0);
    CHECK("clip cost 1", decision.position_cost[0][1], 9131);
    CHECK("clip cost 2", decision.position_cost[0][2], 8531);
    CHECK("clip block cost", decision.cost, 26558);

    /* row 0 = 16384, -16385, -16384, 0: the decoder holds -16384 after position 1, so position 2
       codes 0 but its candidate difference is 1 and stays significant.
       position 2: k 1, J = 0 + 115 + 256 = 371; position 3: k 1, v = 16384, J = 8531;
       row 1 has k 1 throughout, 420; the block costs 8431 + 9131 + 371 + 8531 + 420 + 40 */
    block.residual[0][2] = -16384;
    rdoq_decide_block(&block, &tables, &decision);
    CHECK("clip hold level 2", decision.level[0][2], -16384);
    CHECK("clip hold coded 2", decision.coded[0][2], 0);
    CHECK("clip hold significance 2", decision.significant[0][2], 1);
    CHECK("clip hold rec 2", decision.rec[0][2], -16384);
    CHECK("clip hold coded 3", decision.coded[0][3], 16384);
    CHECK("clip hold cost 3", decision.position_cost[0][3], 8531);
    CHECK("clip hold block cost", decision.cost, 26924);
}

static void test_table_moves_decision(void)
{
    struct rdoq_tables tables;

    /* qp 63, r(0,0) = 1000: candidates 0, 0, 1 with D 289, 289, 1.
       T[0][1] = 15: J 294, 294, 272, level 1; the block costs
       272 + 371 + 105 + 5 + (105 + 105 + 5 + 5) + 8 * 5 = 1013.
       T[0][1] = 40: J(2) = 297, level 0; the block costs 294 + 15 * 5 = 369 */
    reference_tables(&tables);
    rdoq_block_init(&block, 0 | 0 << 2 | 63 << 4 | 0 << 10);
    block.residual[0][0] = 1000;
    rdoq_decide_block(&block, &tables, &decision);
    CHECK("qp63 table a level", decision.level[0][0], 1);
    CHECK("qp63 table a cost", decision.cost, 1013);

    tables.t[0][1] = 40;
    rdoq_decide_block(&block, &tables, &decision);
    CHECK("qp63 table b level", decision.level[0][0], 0);
    CHECK("qp63 table b cost", decision.cost, 369);
}

static void test_order(void)
{
    struct rdoq_tables tables;
    int order[64][2];
    size_t count;
    int x;
    int y;

    /* 4x2 grid: (0,0) (0,1) (1,0) (1,1) (2,0) (2,1) (3,0) (3,1) */
    CHECK("scan 4x2 count", rdoq_diagonal_scan(4, 2, order), 8);
    CHECK("scan 4x2 third x", order[2][0], 1);
    CHECK("scan 4x2 fourth y", order[3][1], 1);
    CHECK("scan 4x2 seventh x", order[6][0], 3);
    rdoq_diagonal_scan(4, 4, order);
    CHECK("scan 4x4 tenth x", order[9][0], 3);
    CHECK("scan 4x4 eleventh y", order[10][1], 3);

    /* zero tables at qp 4 keep every level at its residual, r(y, x) = 10 y + x */
    memset(&tables, 0, sizeof(tables));
    rdoq_block_init(&block, 1 | 1 << 2 | 4 << 4 | 0 << 10);
    for (y = 0; y < 8; y++)
        for (x = 0; x < 8; x++)
            block.residual[y][x] = 10 * y + x;
    rdoq_decide_block(&block, &tables, &decision);

    /* subblocks (0,0) (0,1) (1,0) (1,1); beat 2 holds (x 0..3, y 4..7) */
    count = rdoq_level_beats(&block, &decision, beats);
    CHECK("level beats 8x8", count, 8);
    CHECK("level beat 2 value 0", beats[2].data[0], 40);
    CHECK("level beat 2 value 1", beats[2].data[1], 50);
    CHECK("level beat 2 value 2", beats[2].data[2], 1);
    CHECK("level beat 2 value 3", beats[2].data[3], 60);
    CHECK("level beat 2 user", beats[2].user, 0x045);
    CHECK("level beat 6 last", beats[6].last, 0);
    CHECK("level beat 7 last", beats[7].last, 1);

    /* eight lanes: beat j holds lines 0..7 at position j */
    count = rdoq_rec_beats(&decision, 8, beats);
    CHECK("rec beats 8 lanes", count, 8);
    CHECK("rec 8 lanes beat 3 value 5", beats[3].data[5], 53);
    CHECK("rec 8 lanes beat 7 last", beats[7].last, 1);

    /* four lanes: lines 0..3 at positions j and j + 1, then lines 4..7 */
    count = rdoq_rec_beats(&decision, 4, beats);
    CHECK("rec beats 4 lanes", count, 8);
    CHECK("rec 4 lanes beat 0 value 5", beats[0].data[5], 11);
    CHECK("rec 4 lanes beat 4 value 2", beats[4].data[2], 60);
    CHECK("rec 4 lanes beat 3 last", beats[3].last, 0);

    /* vertical: lines are columns, so beat j holds row j */
    block.vertical = 1;
    block.header |= 1 << 10;
    rdoq_decide_block(&block, &tables, &decision);
    rdoq_level_beats(&block, &decision, beats);
    CHECK("vertical level beat 0 value 0", beats[0].data[0], 0);
    CHECK("vertical level beat 0 value 1", beats[0].data[1], 10);
    CHECK("vertical level beat 0 value 2", beats[0].data[2], 1);
    rdoq_rec_beats(&decision, 8, beats);
    CHECK("vertical rec beat 3 value 5", beats[3].data[5], 35);
}

static void test_framing(void)
{
    static struct rdoq_beat stream[16];
    struct rdoq_tables tables;
    struct rdoq_output output;
    int n;
    int i;

    /* 4x4 cut at its first beat, a good 4x4, a 4x8 without tlast, two dropped beats, a good 4x4 */
    memset(stream, 0, sizeof(stream));
    for (n = 0; n < 12; n++) {
        for (i = 0; i < 8; i++)
            stream[n].data[i] = (int16_t)(8 * n + i + 1);
        stream[n].user = 0x7FF;
    }
    stream[0].user = 4 << 4;
    stream[0].last = 1;
    stream[1].user = 4 << 4;
    stream[2].last = 1;
    stream[3].user = 1 << 2 | 4 << 4;
    stream[8].last = 1;
    stream[9].user = 4 << 4 | 1 << 10;
    stream[10].last = 1;

    memset(&tables, 0, sizeof(tables));
    rdoq_output_init(&output);
    rdoq_run_stream(stream, 12, &tables, 8, 0, &output);
    CHECK("framing blocks", output.block_count, 4);
    CHECK("framing level beats", output.level_count, 10);
    CHECK("framing rec beats", output.rec_count, 10);
    CHECK("early tlast last beat", output.blocks[0].last_beat, 0);
    CHECK("early tlast error", output.blocks[0].framing_error, 1);
    CHECK("good block error", output.blocks[1].framing_error, 0);
    CHECK("missing tlast last beat", output.blocks[2].last_beat, 6);
    CHECK("missing tlast error", output.blocks[2].framing_error, 1);
    CHECK("block after drop last beat", output.blocks[3].last_beat, 10);
    CHECK("block after drop header", output.blocks[3].header, 0x440);
    CHECK("framing accepted beats", output.accepted_beats, 12);
    CHECK("framing not stopped", output.stopped, 0);

    /* rows 0 and 1 are 1..8, rows 2 and 3 zero filled; second beat is (2,1) (3,0) (1,3) (2,2) (3,1) ... */
    CHECK("zero fill beat 1 value 0", output.level_beats[1].data[0], 1);
    CHECK("zero fill beat 1 value 2", output.level_beats[1].data[2], 0);
    CHECK("zero fill beat 1 value 4", output.level_beats[1].data[4], 1);
    CHECK("zero fill beat 0 value 1", output.level_beats[0].data[1], 5);
    rdoq_output_free(&output);

    /* a block still waiting for beats gives nothing */
    rdoq_output_init(&output);
    rdoq_run_stream(stream + 3, 3, &tables, 8, 0, &output);
    CHECK("incomplete block", output.block_count, 0);
    CHECK("incomplete block accepted beats", output.accepted_beats, 3);
    rdoq_output_free(&output);
}

static void junk_stream(struct rdoq_beat *stream, int count)
{
    int n;
    int i;

    memset(stream, 0, (size_t)count * sizeof(*stream));
    for (n = 0; n < count; n++) {
        for (i = 0; i < 8; i++)
            stream[n].data[i] = (int16_t)(9 * n - 5 * i);
        stream[n].user = 0x7FF;
    }
}

static void test_stop_on_error(void)
{
    static struct rdoq_beat stream[10];
    struct rdoq_tables tables;
    struct rdoq_output stopping;
    struct rdoq_output running;

    reference_tables(&tables);

    /* early tlast: a good 4x4, a 4x4 cut at its first beat (beat 2), a good 4x4 */
    junk_stream(stream, 10);
    stream[0].user = 22 << 4;
    stream[1].last = 1;
    stream[2].user = 22 << 4;
    stream[2].last = 1;
    stream[3].user = 22 << 4 | 1 << 10;
    stream[4].last = 1;

    rdoq_output_init(&stopping);
    rdoq_output_init(&running);
    rdoq_run_stream(stream, 5, &tables, 8, 1, &stopping);
    rdoq_run_stream(stream, 5, &tables, 8, 0, &running);
    CHECK("stop early blocks", stopping.block_count, 2);
    CHECK("stop early accepted beats", stopping.accepted_beats, 3);
    CHECK("stop early stopped", stopping.stopped, 1);
    CHECK("stop early level beats", stopping.level_count, 4);
    CHECK("stop early rec beats", stopping.rec_count, 4);
    CHECK("stop early last beat", stopping.blocks[1].last_beat, 2);
    CHECK("stop early error", stopping.blocks[1].framing_error, 1);
    CHECK("stop early cost as without stop", stopping.blocks[1].cost, running.blocks[1].cost);
    CHECK("stop early level as without stop", stopping.level_beats[3].data[0], running.level_beats[3].data[0]);
    CHECK("stop off early blocks", running.block_count, 3);
    CHECK("stop off early accepted beats", running.accepted_beats, 5);
    CHECK("stop off early stopped", running.stopped, 0);
    CHECK("stop off early last block", running.blocks[2].last_beat, 4);
    rdoq_output_free(&stopping);
    rdoq_output_free(&running);

    /* an error-free stream runs to its end */
    rdoq_output_init(&stopping);
    rdoq_run_stream(stream, 2, &tables, 8, 1, &stopping);
    CHECK("stop clean blocks", stopping.block_count, 1);
    CHECK("stop clean accepted beats", stopping.accepted_beats, 2);
    CHECK("stop clean stopped", stopping.stopped, 0);
    rdoq_output_free(&stopping);

    /* missing tlast: a good 4x4, a 4x8 without tlast (beats 2 to 5), beats 6 and 7 dropped, a good 4x4 */
    junk_stream(stream, 10);
    stream[0].user = 22 << 4;
    stream[1].last = 1;
    stream[2].user = 1 << 2 | 22 << 4;
    stream[7].last = 1;
    stream[8].user = 22 << 4;
    stream[9].last = 1;

    rdoq_output_init(&stopping);
    rdoq_output_init(&running);
    rdoq_run_stream(stream, 10, &tables, 8, 1, &stopping);
    rdoq_run_stream(stream, 10, &tables, 8, 0, &running);
    CHECK("stop missing blocks", stopping.block_count, 2);
    CHECK("stop missing accepted beats", stopping.accepted_beats, 8);
    CHECK("stop missing stopped", stopping.stopped, 1);
    CHECK("stop missing level beats", stopping.level_count, 6);
    CHECK("stop missing last beat", stopping.blocks[1].last_beat, 5);
    CHECK("stop missing error", stopping.blocks[1].framing_error, 1);
    CHECK("stop missing cost as without stop", stopping.blocks[1].cost, running.blocks[1].cost);
    CHECK("stop off missing blocks", running.block_count, 3);
    CHECK("stop off missing accepted beats", running.accepted_beats, 10);
    CHECK("stop off missing stopped", running.stopped, 0);
    CHECK("stop off missing last block", running.blocks[2].last_beat, 9);
    rdoq_output_free(&stopping);
    rdoq_output_free(&running);

    /* the stream ends while beats are still being dropped */
    rdoq_output_init(&stopping);
    rdoq_run_stream(stream, 7, &tables, 8, 1, &stopping);
    CHECK("stop in drop blocks", stopping.block_count, 2);
    CHECK("stop in drop accepted beats", stopping.accepted_beats, 7);
    CHECK("stop in drop stopped", stopping.stopped, 1);
    rdoq_output_free(&stopping);
}

int main(void)
{
    test_quantize();
    test_dequantize();
    test_distortion();
    test_rate();
    test_saturation();
    test_ties();
    test_decoder_clip();
    test_table_moves_decision();
    test_order();
    test_framing();
    test_stop_on_error();

    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
