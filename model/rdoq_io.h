#ifndef RDOQ_IO_H
#define RDOQ_IO_H

#include <stdio.h>

#include "rdoq.h"

int rdoq_read_tables(const char *path, struct rdoq_tables *tables);
int rdoq_write_tables(const char *path, const struct rdoq_tables *tables);
struct rdoq_beat *rdoq_read_beats(const char *path, size_t *count);
int rdoq_write_beats(const char *path, const struct rdoq_beat *beats, size_t count);
int rdoq_write_case(const char *folder, const struct rdoq_tables *tables, const struct rdoq_beat *beats,
                    size_t count, int lanes, int stop_on_error);

#endif
