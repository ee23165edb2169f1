#include <stdlib.h>
#include <string.h>

#include "rdoq_io.h"

int main(int argc, char **argv)
{
    struct rdoq_tables tables;
    struct rdoq_beat *beats;
    size_t count;
    int stop_on_error = 0;
    int lanes;
    int status;

    if (argc > 1 && strcmp(argv[1], "--stop-on-error") == 0) {
        stop_on_error = 1;
        argc--;
        argv++;
    }
    if (argc != 5) {
        fprintf(stderr, "usage: rdoq_run [--stop-on-error] LANES TABLES.hex RES.hex FOLDER\n");
        return 2;
    }
    lanes = atoi(argv[1]);
    if (lanes != 4 && lanes != 8) {
        fprintf(stderr, "rdoq_run: LANES must be 4 or 8\n");
        return 2;
    }
    if (rdoq_read_tables(argv[2], &tables) != 0)
        return 1;
    beats = rdoq_read_beats(argv[3], &count);
    if (!beats)
        return 1;
    status = rdoq_write_case(argv[4], &tables, beats, count, lanes, stop_on_error);
    free(beats);
    return status ? 1 : 0;
}
