#include <errno.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "rdoq_io.h"

static FILE *open_file(const char *folder, const char *name, const char *mode)
{
    char path[4096];
    FILE *file;

    if (folder)
        snprintf(path, sizeof(path), "%s/%s", folder, name);
    else
        snprintf(path, sizeof(path), "%s", name);
    file = fopen(path, mode);
    if (!file)
        fprintf(stderr, "rdoq: cannot open %s: %s\n", path, strerror(errno));
    return file;
}

static int close_file(FILE *file)
{
    int failed = ferror(file);
    return (fclose(file) != 0 || failed) ? -1 : 0;
}

int rdoq_read_tables(const char *path, struct rdoq_tables *tables)
{
    FILE *file = open_file(NULL, path, "r");
    unsigned value[26];
    int n;

    if (!file)
        return -1;
    for (n = 0; n < 26; n++) {
        if (fscanf(file, "%x", &value[n]) != 1 || value[n] > 0xFFFF) {
            fprintf(stderr, "rdoq: %s: bad or missing entry %d\n", path, n);
            fclose(file);
            return -1;
        }
    }
    fclose(file);
    for (n = 0; n < 24; n++)
        tables->t[n / 8][n % 8] = (uint16_t)value[n];
    tables->sign = (uint16_t)value[24];
    tables->escape = (uint16_t)value[25];
    return 0;
}

int rdoq_write_tables(const char *path, const struct rdoq_tables *tables)
{
    FILE *file = open_file(NULL, path, "w");
    int n;

    if (!file)
        return -1;
    for (n = 0; n < 24; n++)
        fprintf(file, "%04x\n", tables->t[n / 8][n % 8]);
    fprintf(file, "%04x\n%04x\n", tables->sign, tables->escape);
    return close_file(file);
}

static void write_beat(FILE *file, const struct rdoq_beat *beat, unsigned upper)
{
    int i;

    fprintf(file, "%04x", upper);
    for (i = 7; i >= 0; i--)
        fprintf(file, "%04x", (unsigned)(uint16_t)beat->data[i]);
    fputc('\n', file);
}

/* a line holds tdata in bits 127:0, tuser in 138:128 and tlast in 139 */
struct rdoq_beat *rdoq_read_beats(const char *path, size_t *count)
{
    FILE *file = open_file(NULL, path, "r");
    struct rdoq_beat *beats = NULL;
    size_t capacity = 0;
    char line[256];

    *count = 0;
    if (!file)
        return NULL;
    while (fgets(line, sizeof(line), file)) {
        size_t length = strcspn(line, "\r\n");
        unsigned field[9];
        int i;

        if (length == 0)
            continue;
        if (length != 36 || strspn(line, "0123456789abcdefABCDEF") != 36) {
            fprintf(stderr, "rdoq: %s: line %zu is not 36 hex digits\n", path, *count + 1);
            free(beats);
            fclose(file);
            return NULL;
        }
        for (i = 0; i < 9; i++) {
            char digits[5];
            memcpy(digits, line + 4 * i, 4);
            digits[4] = 0;
            field[i] = (unsigned)strtoul(digits, NULL, 16);
        }
        if (*count == capacity) {
            capacity = capacity ? 2 * capacity : 1024;
            beats = realloc(beats, capacity * sizeof(*beats));
            if (!beats) {
                fprintf(stderr, "rdoq: out of memory\n");
                exit(2);
            }
        }
        beats[*count].user = (uint16_t)(field[0] & RDOQ_HEADER_MASK);
        beats[*count].last = (field[0] >> 11) & 1;
        for (i = 0; i < 8; i++)
            beats[*count].data[i] = (int16_t)field[8 - i];
        (*count)++;
    }
    fclose(file);
    return beats;
}

int rdoq_write_beats(const char *path, const struct rdoq_beat *beats, size_t count)
{
    FILE *file = open_file(NULL, path, "w");
    size_t n;

    if (!file)
        return -1;
    for (n = 0; n < count; n++)
        write_beat(file, &beats[n], (unsigned)((beats[n].last ? 1u << 11 : 0) | (beats[n].user & RDOQ_HEADER_MASK)));
    return close_file(file);
}

int rdoq_write_case(const char *folder, const struct rdoq_tables *tables, const struct rdoq_beat *beats,
                    size_t count, int lanes, int stop_on_error)
{
    struct rdoq_output output;
    char path[4096];
    FILE *file;
    size_t n;
    int status = 0;

    if (mkdir(folder, 0777) != 0 && errno != EEXIST) {
        fprintf(stderr, "rdoq: cannot make %s: %s\n", folder, strerror(errno));
        return -1;
    }

    rdoq_output_init(&output);
    rdoq_run_stream(beats, count, tables, lanes, stop_on_error, &output);

    snprintf(path, sizeof(path), "%s/tables.hex", folder);
    status |= rdoq_write_tables(path, tables);
    snprintf(path, sizeof(path), "%s/res.hex", folder);
    status |= rdoq_write_beats(path, beats, count);
    snprintf(path, sizeof(path), "%s/lvl.hex", folder);
    status |= rdoq_write_beats(path, output.level_beats, output.level_count);

    file = open_file(folder, "rec.hex", "w");
    if (!file)
        return -1;
    for (n = 0; n < output.rec_count; n++)
        write_beat(file, &output.rec_beats[n], output.rec_beats[n].last ? 1u : 0u);
    status |= close_file(file);

    file = open_file(folder, "cost.hex", "w");
    if (!file)
        return -1;
    for (n = 0; n < output.block_count; n++)
        fprintf(file, "%08lx\n", (unsigned long)output.blocks[n].cost);
    status |= close_file(file);

    file = open_file(folder, "blocks.hex", "w");
    if (!file)
        return -1;
    for (n = 0; n < output.block_count; n++) {
        const struct rdoq_block_record *record = &output.blocks[n];
        unsigned long word = (unsigned long)(record->last_beat & 0xFFFF)
                             | (unsigned long)(record->header & 3) << 16
                             | (unsigned long)((record->header >> 2) & 3) << 18
                             | (unsigned long)((record->header >> 10) & 1) << 20
                             | (unsigned long)(record->framing_error ? 1 : 0) << 21;
        fprintf(file, "%08lx\n", word);
    }
    status |= close_file(file);

    file = open_file(folder, "counts.hex", "w");
    if (!file)
        return -1;
    fprintf(file, "%08lx\n%08lx\n%08lx\n%08lx\n%08lx\n", (unsigned long)count,
            (unsigned long)output.level_count, (unsigned long)output.rec_count,
            (unsigned long)output.block_count, (unsigned long)lanes);
    status |= close_file(file);

    /* accepted res_ beats, then 1 if a framing error stopped the stream */
    if (stop_on_error) {
        file = open_file(folder, "stop.hex", "w");
        if (!file)
            return -1;
        fprintf(file, "%08lx\n%08lx\n", (unsigned long)output.accepted_beats, (unsigned long)output.stopped);
        status |= close_file(file);
    }

    rdoq_output_free(&output);
    return status ? -1 : 0;
}
