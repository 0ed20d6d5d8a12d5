#include <stdint.h>
#include <stdlib.h>
#include <string.h>
#include <omp.h>

typedef uint64_t word;

enum { OP_INPUT, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_ZERO, OP_ONE };

static int node_count, unit_count, level_count;
static const int *unit_program, *unit_input_start, *unit_inputs, *unit_output, *unit_level;
static const int *program_start, *program_ops;
static const int *fanout_start, *fanout_units;
static const unsigned char *observed;
static const int *level_size;

int faultsim_setup(int nodes, int units, int levels, const int *program, const int *input_start,
                   const int *inputs, const int *output, const int *level, const int *op_start, const int *ops,
                   const int *fan_start, const int *fan_units, const unsigned char *observe, const int *sizes)
{
    node_count = nodes;
    unit_count = units;
    level_count = levels;
    unit_program = program;
    unit_input_start = input_start;
    unit_inputs = inputs;
    unit_output = output;
    unit_level = level;
    program_start = op_start;
    program_ops = ops;
    fanout_start = fan_start;
    fanout_units = fan_units;
    observed = observe;
    level_size = sizes;
    return 0;
}

void faultsim_observe(const unsigned char *observe)
{
    observed = observe;
}

/* one unit over 64 patterns; input pin 'pin' is forced on the lanes in 'mask' */
static inline word evaluate(int unit, const word *good, const word *faulty, const unsigned *stamp, unsigned current,
                            int pin, word value, word mask)
{
    word stack[16];
    int depth = 0;
    const int *input = unit_inputs + unit_input_start[unit];
    int program = unit_program[unit];
    for (int index = program_start[program]; index < program_start[program + 1]; index++) {
        int op = program_ops[index] >> 8;
        int argument = program_ops[index] & 255;
        switch (op) {
        case OP_INPUT: {
            int node = input[argument];
            word bits = (stamp && stamp[node] == current) ? faulty[node] : good[node];
            if (argument == pin)
                bits = (bits & ~mask) | (value & mask);
            stack[depth++] = bits;
            break;
        }
        case OP_NOT:
            stack[depth - 1] = ~stack[depth - 1];
            break;
        case OP_AND:
            depth--;
            stack[depth - 1] &= stack[depth];
            break;
        case OP_OR:
            depth--;
            stack[depth - 1] |= stack[depth];
            break;
        case OP_XOR:
            depth--;
            stack[depth - 1] ^= stack[depth];
            break;
        case OP_ZERO:
            stack[depth++] = 0;
            break;
        default:
            stack[depth++] = ~(word)0;
        }
    }
    return stack[0];
}

/* every unit in order; faults may be forced on chosen lanes (pin -1 is the unit's output) */
void faultsim_evaluate(word *values, int faults, const int *fault_unit, const int *fault_pin, const word *fault_value,
                       const word *fault_mask)
{
    int next = 0;
    for (int unit = 0; unit < unit_count; unit++) {
        word out;
        int forced_input = -1;
        while (next < faults && fault_unit[next] == unit && fault_pin[next] >= 0 && forced_input < 0) {
            forced_input = next;
            next++;
        }
        if (forced_input >= 0)
            out = evaluate(unit, values, 0, 0, 0, fault_pin[forced_input], fault_value[forced_input],
                           fault_mask[forced_input]);
        else
            out = evaluate(unit, values, 0, 0, 0, -1, 0, 0);
        while (next < faults && fault_unit[next] == unit) {
            if (fault_pin[next] < 0)
                out = (out & ~fault_mask[next]) | (fault_value[next] & fault_mask[next]);
            else
                out = (evaluate(unit, values, 0, 0, 0, fault_pin[next], fault_value[next], fault_mask[next]) &
                       fault_mask[next]) | (out & ~fault_mask[next]);
            next++;
        }
        values[unit_output[unit]] = out;
    }
}

/* single faults over 64 patterns of good values: the lanes on which an observed node differs */
void faultsim_detect(const word *good, int faults, const int *fault_unit, const int *fault_pin,
                     const unsigned char *fault_value, word *detected, int threads)
{
    omp_set_num_threads(threads);
#pragma omp parallel
    {
        word *faulty = malloc(sizeof(word) * node_count);
        unsigned *stamp = calloc(node_count, sizeof(unsigned));
        unsigned *queued = calloc(unit_count, sizeof(unsigned));
        int **bucket = malloc(sizeof(int *) * level_count);
        int *filled = calloc(level_count, sizeof(int));
        for (int level = 0; level < level_count; level++)
            bucket[level] = malloc(sizeof(int) * (level_size[level] + 1));
        unsigned current = 0;
#pragma omp for schedule(dynamic, 64)
        for (int fault = 0; fault < faults; fault++) {
            current++;
            int unit = fault_unit[fault];
            word forced = fault_value[fault] ? ~(word)0 : 0;
            word out;
            if (fault_pin[fault] < 0)
                out = forced;
            else
                out = evaluate(unit, good, 0, 0, 0, fault_pin[fault], forced, ~(word)0);
            int node = unit_output[unit];
            word difference = out ^ good[node];
            word seen = 0;
            if (difference) {
                int low = level_count, high = -1;
                faulty[node] = out;
                stamp[node] = current;
                if (observed[node])
                    seen |= difference;
                for (int index = fanout_start[node]; index < fanout_start[node + 1]; index++) {
                    int reader = fanout_units[index];
                    if (queued[reader] != current) {
                        int level = unit_level[reader];
                        queued[reader] = current;
                        bucket[level][filled[level]++] = reader;
                        if (level < low)
                            low = level;
                        if (level > high)
                            high = level;
                    }
                }
                for (int level = low; level <= high && level < level_count; level++) {
                    for (int slot = 0; slot < filled[level]; slot++) {
                        int reader = bucket[level][slot];
                        word value = evaluate(reader, good, faulty, stamp, current, -1, 0, 0);
                        int target = unit_output[reader];
                        word change = value ^ good[target];
                        if (!change)
                            continue;
                        faulty[target] = value;
                        stamp[target] = current;
                        if (observed[target])
                            seen |= change;
                        for (int index = fanout_start[target]; index < fanout_start[target + 1]; index++) {
                            int next = fanout_units[index];
                            if (queued[next] != current) {
                                int next_level = unit_level[next];
                                queued[next] = current;
                                bucket[next_level][filled[next_level]++] = next;
                                if (next_level > high)
                                    high = next_level;
                            }
                        }
                    }
                    filled[level] = 0;
                }
            }
            detected[fault] = seen;
        }
        for (int level = 0; level < level_count; level++)
            free(bucket[level]);
        free(bucket);
        free(filled);
        free(queued);
        free(stamp);
        free(faulty);
    }
}

/* shift-mode runs of the chains: each batch holds up to 63 faults, one a lane, and lane 63 is the
   good machine; a lane is detected when its scan outputs differ from lane 63's from cycle 'compare_from' on,
   from every start state given */
void faultsim_shift(int cycles, int compare_from, int fixed, const int *fixed_node, const word *fixed_value,
                    int chains, const int *scan_in_node, const int *scan_out_node, const unsigned char *scan_in_bits,
                    int flops, const int *hold_node, const int *next_node, int starts, const word *start_value,
                    int batches, const int *batch_start, const int *fault_unit, const int *fault_pin,
                    const unsigned char *fault_value, word *detected, int threads)
{
    omp_set_num_threads(threads);
#pragma omp parallel
    {
        word *values = malloc(sizeof(word) * node_count);
        word *state = malloc(sizeof(word) * flops);
        int *unit = malloc(sizeof(int) * 64);
        int *pin = malloc(sizeof(int) * 64);
        word *value = malloc(sizeof(word) * 64);
        word *mask = malloc(sizeof(word) * 64);
#pragma omp for schedule(dynamic, 1)
        for (int batch = 0; batch < batches; batch++) {
            int count = batch_start[batch + 1] - batch_start[batch];
            for (int lane = 0; lane < count; lane++) {
                int fault = batch_start[batch] + lane;
                unit[lane] = fault_unit[fault];
                pin[lane] = fault_pin[fault];
                value[lane] = fault_value[fault] ? ~(word)0 : 0;
                mask[lane] = (word)1 << lane;
            }
            /* faults on one unit in order, as faultsim_evaluate expects */
            for (int i = 1; i < count; i++)
                for (int j = i; j > 0 && (unit[j - 1] > unit[j] || (unit[j - 1] == unit[j] && pin[j - 1] < 0 && pin[j] >= 0)); j--) {
                    int swap_unit = unit[j], swap_pin = pin[j];
                    word swap_value = value[j], swap_mask = mask[j];
                    unit[j] = unit[j - 1]; pin[j] = pin[j - 1]; value[j] = value[j - 1]; mask[j] = mask[j - 1];
                    unit[j - 1] = swap_unit; pin[j - 1] = swap_pin; value[j - 1] = swap_value; mask[j - 1] = swap_mask;
                }
            word all = ~(word)0;
            for (int start = 0; start < starts; start++) {
                word seen = 0;
                for (int flop = 0; flop < flops; flop++)
                    state[flop] = start_value[start];
                for (int cycle = 0; cycle < cycles; cycle++) {
                    memset(values, 0, sizeof(word) * node_count);
                    for (int index = 0; index < fixed; index++)
                        values[fixed_node[index]] = fixed_value[index];
                    for (int chain = 0; chain < chains; chain++)
                        values[scan_in_node[chain]] = scan_in_bits[cycle * chains + chain] ? ~(word)0 : 0;
                    for (int flop = 0; flop < flops; flop++)
                        values[hold_node[flop]] = state[flop];
                    faultsim_evaluate(values, count, unit, pin, value, mask);
                    if (cycle >= compare_from)
                        for (int chain = 0; chain < chains; chain++) {
                            word out = values[scan_out_node[chain]];
                            word good = (out >> 63) & 1 ? ~(word)0 : 0;
                            seen |= out ^ good;
                        }
                    for (int flop = 0; flop < flops; flop++)
                        state[flop] = values[next_node[flop]];
                }
                all &= seen;
            }
            detected[batch] = all;
        }
        free(values);
        free(state);
        free(unit);
        free(pin);
        free(value);
        free(mask);
    }
}
