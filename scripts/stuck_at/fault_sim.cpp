#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using std::string;
using std::vector;

// A value is a pair of 64-pattern words: high marks a known 1, low a known 0,
// and neither marks X.
struct Word {
    uint64_t high;
    uint64_t low;
};

static inline bool operator==(const Word &a, const Word &b) { return a.high == b.high && a.low == b.low; }
static inline bool operator!=(const Word &a, const Word &b) { return !(a == b); }

static const Word ZERO = {0, ~0ULL};
static const Word ONE = {~0ULL, 0};
static const Word UNKNOWN = {0, 0};

enum Op { AND = -1, OR = -2, XOR = -3, NOT = -4, CONST0 = -5, CONST1 = -6 };

struct Type {
    string name;
    int inputs = 0;
    vector<int> program;  // reverse Polish, an operand is an input index
};

enum InputKind { RANDOM, HOLD, UNCONTROLLED, ALIAS };

struct Input {
    int net;
    InputKind kind;
    int value = 0;
    int group = 0;
    int source = -1;
};

struct Gate {
    int type;
    int out;
    vector<int> in;
    int level = 0;
};

struct Fault {
    int id;
    bool stem;
    int net;   // stem: the net; pin: the gate
    int pin;
    int value;
};

struct Fanout {
    int gate;
    int pin;
};

class Unreadable : public std::runtime_error {
  public:
    using std::runtime_error::runtime_error;
};

// MODEL

struct Model {
    int nets = 0;
    vector<Type> types;
    vector<Input> inputs;
    vector<Gate> gates;
    vector<int> observed;
    vector<int> sinks;
    vector<Fault> faults;
    vector<int> driver;               // gate driving a net, or -1
    vector<vector<Fanout>> fanout;
    vector<char> is_observed;
    vector<int> order;                // gates by level
    int levels = 0;
    int random_inputs = 0;
};

static int parse_int(const string &text, const string &where) {
    char *end = nullptr;
    long value = strtol(text.c_str(), &end, 10);
    if (text.empty() || *end != '\0')
        throw Unreadable(where + ": '" + text + "' is not a number");
    return (int)value;
}

static Model read_model(const string &path) {
    std::ifstream file(path);
    if (!file)
        throw Unreadable(path + ": cannot open");
    Model model;
    string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        string where = path + ":" + std::to_string(number);
        std::istringstream stream(line);
        vector<string> field;
        string token;
        while (stream >> token)
            field.push_back(token);
        if (field.empty() || field[0][0] == '#')
            continue;
        const string &kind = field[0];
        auto net = [&](const string &text) {
            int value = parse_int(text, where);
            if (value < 0 || value >= model.nets)
                throw Unreadable(where + ": net " + text + " out of range");
            return value;
        };
        if (kind == "nets" && field.size() == 2) {
            model.nets = parse_int(field[1], where);
            model.driver.assign(model.nets, -1);
            model.fanout.assign(model.nets, {});
            model.is_observed.assign(model.nets, 0);
        } else if (kind == "type" && field.size() >= 3) {
            Type type;
            type.name = field[1];
            type.inputs = parse_int(field[2], where);
            int depth = 0;
            for (size_t i = 3; i < field.size(); i++) {
                const string &op = field[i];
                if (op == "&" || op == "|" || op == "^") {
                    type.program.push_back(op == "&" ? AND : op == "|" ? OR : XOR);
                    depth--;
                } else if (op == "!") {
                    type.program.push_back(NOT);
                } else if (op == "0" || op == "1") {
                    type.program.push_back(op == "0" ? CONST0 : CONST1);
                    depth++;
                } else if (op[0] == 'i') {
                    int index = parse_int(op.substr(1), where);
                    if (index < 0 || index >= type.inputs)
                        throw Unreadable(where + ": operand " + op + " out of range");
                    type.program.push_back(index);
                    depth++;
                } else {
                    throw Unreadable(where + ": unknown operator '" + op + "'");
                }
                if (depth < 1)
                    throw Unreadable(where + ": stack underflow in type " + type.name);
            }
            if (depth != 1)
                throw Unreadable(where + ": type " + type.name + " leaves " + std::to_string(depth) + " values");
            model.types.push_back(type);
        } else if (kind == "input" && field.size() >= 3) {
            Input input;
            input.net = net(field[1]);
            if (field[2] == "random" && field.size() == 3) {
                input.kind = RANDOM;
                model.random_inputs++;
            } else if (field[2] == "x" && field.size() == 3) {
                input.kind = UNCONTROLLED;
            } else if (field[2] == "hold" && field.size() == 5) {
                input.kind = HOLD;
                input.value = parse_int(field[3], where);
                input.group = parse_int(field[4], where);
                if ((input.value != 0 && input.value != 1) || input.group < 1 || input.group > 3)
                    throw Unreadable(where + ": bad hold");
            } else {
                throw Unreadable(where + ": bad input");
            }
            if (model.driver[input.net] != -1)
                throw Unreadable(where + ": net driven twice");
            model.driver[input.net] = -2;
            model.inputs.push_back(input);
        } else if (kind == "alias" && field.size() == 3) {
            Input input;
            input.net = net(field[1]);
            input.kind = ALIAS;
            input.source = net(field[2]);
            if (model.driver[input.net] != -1)
                throw Unreadable(where + ": net driven twice");
            model.driver[input.net] = -2;
            model.inputs.push_back(input);
        } else if (kind == "gate" && field.size() >= 4) {
            Gate gate;
            int id = parse_int(field[1], where);
            if (id != (int)model.gates.size())
                throw Unreadable(where + ": gates out of order");
            gate.type = -1;
            for (size_t t = 0; t < model.types.size(); t++)
                if (model.types[t].name == field[2])
                    gate.type = (int)t;
            if (gate.type < 0)
                throw Unreadable(where + ": unknown type " + field[2]);
            gate.out = net(field[3]);
            for (size_t i = 4; i < field.size(); i++)
                gate.in.push_back(net(field[i]));
            if ((int)gate.in.size() != model.types[gate.type].inputs)
                throw Unreadable(where + ": pin count does not match type " + field[2]);
            if (model.driver[gate.out] != -1)
                throw Unreadable(where + ": net driven twice");
            model.driver[gate.out] = id;
            model.gates.push_back(gate);
        } else if (kind == "observe" && field.size() == 2) {
            model.observed.push_back(net(field[1]));
            model.is_observed[model.observed.back()] = 1;
        } else if (kind == "sink" && field.size() == 2) {
            model.sinks.push_back(net(field[1]));
        } else if (kind == "fault" && field.size() == 5 && field[2] == "stem") {
            model.faults.push_back({parse_int(field[1], where), true, net(field[3]), -1, parse_int(field[4], where)});
        } else if (kind == "fault" && field.size() == 6 && field[2] == "pin") {
            int gate = parse_int(field[3], where);
            int pin = parse_int(field[4], where);
            if (gate < 0 || gate >= (int)model.gates.size() || pin < 0 || pin >= (int)model.gates[gate].in.size())
                throw Unreadable(where + ": fault pin out of range");
            model.faults.push_back({parse_int(field[1], where), false, gate, pin, parse_int(field[5], where)});
        } else {
            throw Unreadable(where + ": unparsed line");
        }
    }
    if (model.nets == 0)
        throw Unreadable(path + ": no nets");
    for (auto &fault : model.faults)
        if (fault.value != 0 && fault.value != 1)
            throw Unreadable(path + ": fault " + std::to_string(fault.id) + " has a bad value");
    for (int n = 0; n < model.nets; n++)
        if (model.driver[n] == -1)
            throw Unreadable(path + ": net " + std::to_string(n) + " has no driver");
    for (auto &input : model.inputs)
        if (input.kind == ALIAS && model.driver[input.source] != -2)
            throw Unreadable(path + ": alias of a net that is not an input");

    // LEVELS
    for (size_t g = 0; g < model.gates.size(); g++)
        for (size_t p = 0; p < model.gates[g].in.size(); p++)
            model.fanout[model.gates[g].in[p]].push_back({(int)g, (int)p});
    vector<int> waiting(model.gates.size());
    vector<int> ready;
    for (size_t g = 0; g < model.gates.size(); g++) {
        int count = 0;
        for (int n : model.gates[g].in)
            if (model.driver[n] >= 0)
                count++;
        waiting[g] = count;
        if (count == 0)
            ready.push_back((int)g);
    }
    while (!ready.empty()) {
        int g = ready.back();
        ready.pop_back();
        model.order.push_back(g);
        for (auto &edge : model.fanout[model.gates[g].out]) {
            Gate &next = model.gates[edge.gate];
            next.level = std::max(next.level, model.gates[g].level + 1);
            if (--waiting[edge.gate] == 0)
                ready.push_back(edge.gate);
        }
    }
    if (model.order.size() != model.gates.size())
        throw Unreadable(path + ": combinational loop through " +
                         std::to_string(model.gates.size() - model.order.size()) + " gates");
    std::stable_sort(model.order.begin(), model.order.end(),
                     [&](int a, int b) { return model.gates[a].level < model.gates[b].level; });
    for (auto &gate : model.gates)
        model.levels = std::max(model.levels, gate.level + 1);
    return model;
}

// EVALUATION

static inline Word evaluate(const Type &type, const Word *in) {
    Word stack[32];
    int top = 0;
    for (int op : type.program) {
        if (op >= 0) {
            stack[top++] = in[op];
        } else if (op == NOT) {
            std::swap(stack[top - 1].high, stack[top - 1].low);
        } else if (op == CONST0) {
            stack[top++] = ZERO;
        } else if (op == CONST1) {
            stack[top++] = ONE;
        } else {
            Word b = stack[--top];
            Word a = stack[top - 1];
            Word r;
            if (op == AND) {
                r.high = a.high & b.high;
                r.low = a.low | b.low;
            } else if (op == OR) {
                r.high = a.high | b.high;
                r.low = a.low & b.low;
            } else {
                r.high = (a.high & b.low) | (a.low & b.high);
                r.low = (a.high & b.high) | (a.low & b.low);
            }
            stack[top - 1] = r;
        }
    }
    return stack[0];
}

static void simulate(const Model &model, vector<Word> &value) {
    Word in[32];
    for (int g : model.order) {
        const Gate &gate = model.gates[g];
        for (size_t p = 0; p < gate.in.size(); p++)
            in[p] = value[gate.in[p]];
        value[gate.out] = evaluate(model.types[gate.type], in);
    }
}

static inline uint64_t splitmix(uint64_t &state) {
    uint64_t z = (state += 0x9e3779b97f4a7c15ULL);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    return z ^ (z >> 31);
}

// FAULT PROPAGATION

struct Result {
    long long pattern = -1;   // first detecting pattern
    bool possible = false;    // effect reached an observed net only as X
};

class Worker {
  public:
    explicit Worker(const Model &model)
        : model(model), faulty(model.nets), stamp(model.nets, 0), queued(model.gates.size(), 0),
          bucket(model.levels) {}

    // Mask of the patterns of the current block that detect one fault
    uint64_t run(const Fault &fault, const vector<Word> &good, uint64_t lanes, bool &possible) {
        serial++;
        used = lanes;
        lowest = model.levels;
        highest = -1;
        uint64_t detected = 0;
        Word forced = fault.value ? ONE : ZERO;
        if (fault.stem) {
            if (good[fault.net] == forced)
                return 0;
            detected = set(fault.net, forced, good, possible);
        } else {
            const Gate &gate = model.gates[fault.net];
            Word in[32];
            for (size_t p = 0; p < gate.in.size(); p++)
                in[p] = good[gate.in[p]];
            if (in[fault.pin] == forced)
                return 0;
            in[fault.pin] = forced;
            Word out = evaluate(model.types[gate.type], in);
            if (out == good[gate.out])
                return 0;
            detected = set(gate.out, out, good, possible);
        }
        for (int level = lowest; level <= highest && !detected; level++) {
            for (size_t i = 0; i < bucket[level].size() && !detected; i++) {
                const Gate &gate = model.gates[bucket[level][i]];
                Word in[32];
                for (size_t p = 0; p < gate.in.size(); p++) {
                    int n = gate.in[p];
                    in[p] = stamp[n] == serial ? faulty[n] : good[n];
                }
                Word out = evaluate(model.types[gate.type], in);
                if (out != good[gate.out])
                    detected = set(gate.out, out, good, possible);
            }
        }
        for (int level = lowest; level <= highest; level++)
            bucket[level].clear();
        return detected;
    }

  private:
    uint64_t set(int net, Word value, const vector<Word> &good, bool &possible) {
        faulty[net] = value;
        stamp[net] = serial;
        if (model.is_observed[net]) {
            const Word &g = good[net];
            uint64_t detected = ((g.high & value.low) | (g.low & value.high)) & used;
            if (((g.high | g.low) ^ (value.high | value.low)) & used)
                possible = true;
            if (detected)
                return detected;
        }
        for (auto &edge : model.fanout[net]) {
            if (queued[edge.gate] == serial)
                continue;
            queued[edge.gate] = serial;
            int level = model.gates[edge.gate].level;
            bucket[level].push_back(edge.gate);
            lowest = std::min(lowest, level);
            highest = std::max(highest, level);
        }
        return 0;
    }

    const Model &model;
    vector<Word> faulty;
    vector<uint32_t> stamp;
    vector<uint32_t> queued;
    vector<vector<int>> bucket;
    uint32_t serial = 0;
    uint64_t used = ~0ULL;    // patterns of the block that are applied
    int lowest = 0;
    int highest = -1;
};

// STATIC ANALYSIS

// Lane k holds the inputs of hold groups 1 to k at their values; lane 0 keeps
// only the tie cells constant.
static const int LANES = 4;

static void constants(const Model &model, vector<Word> &value) {
    value.assign(model.nets, UNKNOWN);
    for (auto &input : model.inputs) {
        if (input.kind != HOLD)
            continue;
        uint64_t lanes = 0;
        for (int k = input.group; k < LANES; k++)
            lanes |= 1ULL << k;
        value[input.net] = input.value ? Word{lanes, 0} : Word{0, lanes};
    }
    for (auto &input : model.inputs)
        if (input.kind == ALIAS)
            value[input.net] = value[input.source];
    simulate(model, value);
}

// Whether a change on one pin can reach the output of a gate in one lane,
// trying every value of its unknown inputs. Gates of more than six inputs are
// taken as sensitizable.
static bool sensitizable(const Model &model, const Gate &gate, int pin, int lane, const vector<Word> &constant) {
    int count = (int)gate.in.size();
    if (count > 6)
        return true;
    static const uint64_t column[6] = {0xAAAAAAAAAAAAAAAAULL, 0xCCCCCCCCCCCCCCCCULL, 0xF0F0F0F0F0F0F0F0ULL,
                                       0xFF00FF00FF00FF00ULL, 0xFFFF0000FFFF0000ULL, 0xFFFFFFFF00000000ULL};
    Word in[6];
    Word flipped[6];
    uint64_t allowed = ~0ULL;
    for (int p = 0; p < count; p++) {
        in[p] = {column[p], ~column[p]};
        if (lane >= 0 && p != pin) {
            const Word &c = constant[gate.in[p]];
            if ((c.high >> lane) & 1)
                allowed &= column[p];
            else if ((c.low >> lane) & 1)
                allowed &= ~column[p];
        }
        flipped[p] = in[p];
    }
    std::swap(flipped[pin].high, flipped[pin].low);
    Word a = evaluate(model.types[gate.type], in);
    Word b = evaluate(model.types[gate.type], flipped);
    uint64_t rows = count == 6 ? ~0ULL : ((1ULL << (1 << count)) - 1);
    return ((a.high ^ b.high) & allowed & rows) != 0;
}

// Backward reachability to an observed net; lane -1 is the bare structure.
static vector<char> observable(const Model &model, int lane, const vector<Word> &constant,
                               vector<vector<char>> &pin_open) {
    vector<char> reach(model.is_observed.begin(), model.is_observed.end());
    pin_open.assign(model.gates.size(), {});
    for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
        const Gate &gate = model.gates[*it];
        pin_open[*it].assign(gate.in.size(), 0);
        if (!reach[gate.out])
            continue;
        for (size_t p = 0; p < gate.in.size(); p++) {
            if (lane < 0 || sensitizable(model, gate, (int)p, lane, constant)) {
                pin_open[*it][p] = 1;
                reach[gate.in[p]] = 1;
            }
        }
    }
    return reach;
}

// MAIN

static void usage() {
    std::cerr << "usage: fault_sim MODEL RESULTS [--seed N] [--patterns N] [--stale N] [--threads N]\n"
                 "                 [--vectors FILE] [--only FILE]\n";
}

int main(int argc, char **argv) {
    if (argc < 3) {
        usage();
        return 2;
    }
    string model_path = argv[1];
    string results_path = argv[2];
    uint64_t seed = 1;
    long long max_patterns = 65536;
    long long stale = 16384;
    int threads = 4;
    string vectors_path;
    string only_path;
    for (int i = 3; i < argc; i++) {
        string option = argv[i];
        if (i + 1 >= argc) {
            usage();
            return 2;
        }
        string value = argv[++i];
        if (option == "--seed")
            seed = strtoull(value.c_str(), nullptr, 10);
        else if (option == "--patterns")
            max_patterns = atoll(value.c_str());
        else if (option == "--stale")
            stale = atoll(value.c_str());
        else if (option == "--threads")
            threads = std::max(1, atoi(value.c_str()));
        else if (option == "--vectors")
            vectors_path = value;
        else if (option == "--only")
            only_path = value;
        else {
            usage();
            return 2;
        }
    }

    auto started = std::chrono::steady_clock::now();
    Model model;
    try {
        model = read_model(model_path);
    } catch (const Unreadable &error) {
        std::cerr << "fault_sim: " << error.what() << "\n";
        return 2;
    }
    if (model.faults.empty() || model.observed.empty()) {
        std::cerr << "fault_sim: the model has no faults or no observed nets\n";
        return 2;
    }

    // One line per pattern and one character per random input, where '-' is filled at random
    vector<string> vectors;
    if (!vectors_path.empty()) {
        std::ifstream file(vectors_path);
        if (!file) {
            std::cerr << "fault_sim: cannot open " << vectors_path << "\n";
            return 2;
        }
        string line;
        while (std::getline(file, line)) {
            if (line.empty())
                continue;
            if ((int)line.size() != model.random_inputs ||
                line.find_first_not_of("01-") != string::npos) {
                std::cerr << "fault_sim: " << vectors_path << ": vector " << vectors.size() + 1
                          << " does not match the " << model.random_inputs << " inputs\n";
                return 2;
            }
            vectors.push_back(line);
        }
    }

    vector<char> active(model.faults.size(), 1);
    if (!only_path.empty()) {
        std::ifstream file(only_path);
        if (!file) {
            std::cerr << "fault_sim: cannot open " << only_path << "\n";
            return 2;
        }
        vector<char> wanted;
        int id;
        int maximum = 0;
        for (auto &fault : model.faults)
            maximum = std::max(maximum, fault.id);
        wanted.assign(maximum + 1, 0);
        while (file >> id)
            if (id >= 0 && id <= maximum)
                wanted[id] = 1;
        for (size_t f = 0; f < model.faults.size(); f++)
            active[f] = wanted[model.faults[f].id];
    }

    // RANDOM AND GIVEN PATTERNS
    vector<Result> result(model.faults.size());
    vector<Word> good(model.nets, UNKNOWN);
    vector<char> ever_known(model.nets, 0);
    vector<Worker> workers;
    for (int t = 0; t < threads; t++)
        workers.emplace_back(model);
    vector<int> pending;
    for (size_t f = 0; f < model.faults.size(); f++)
        if (active[f])
            pending.push_back((int)f);
    long long total_active = (long long)pending.size();

    uint64_t state = seed;
    long long given_blocks = ((long long)vectors.size() + 63) / 64;
    long long random_blocks = (max_patterns + 63) / 64;
    long long patterns = 0;
    long long last_detection = 0;
    long long detected_count = 0;
    long long next_report = 64;
    for (long long block = 0; block < given_blocks + random_blocks && !pending.empty(); block++) {
        bool given = block < given_blocks;
        if (!given && patterns - last_detection >= stale && patterns > 0)
            break;
        size_t random_index = 0;
        for (auto &input : model.inputs) {
            if (input.kind == RANDOM) {
                uint64_t bits = splitmix(state);
                if (given) {
                    for (int b = 0; b < 64; b++) {
                        size_t row = block * 64 + b;
                        char c = row < vectors.size() ? vectors[row][random_index] : '-';
                        if (c == '0')
                            bits &= ~(1ULL << b);
                        else if (c == '1')
                            bits |= 1ULL << b;
                    }
                }
                good[input.net] = {bits, ~bits};
                random_index++;
            } else if (input.kind == HOLD) {
                good[input.net] = input.value ? ONE : ZERO;
            } else if (input.kind == UNCONTROLLED) {
                good[input.net] = UNKNOWN;
            }
        }
        for (auto &input : model.inputs)
            if (input.kind == ALIAS)
                good[input.net] = good[input.source];
        simulate(model, good);
        int width = 64;
        if (given && block == given_blocks - 1 && vectors.size() % 64)
            width = (int)(vectors.size() % 64);
        uint64_t lanes = width == 64 ? ~0ULL : (1ULL << width) - 1;
        for (int n = 0; n < model.nets; n++)
            if ((good[n].high | good[n].low) & lanes)
                ever_known[n] = 1;

        std::atomic<size_t> next(0);
        auto work = [&](int t) {
            for (;;) {
                size_t start = next.fetch_add(64);
                if (start >= pending.size())
                    return;
                size_t stop = std::min(pending.size(), start + 64);
                for (size_t i = start; i < stop; i++) {
                    int f = pending[i];
                    bool possible = false;
                    uint64_t mask = workers[t].run(model.faults[f], good, lanes, possible);
                    if (possible)
                        result[f].possible = true;
                    if (mask)
                        result[f].pattern = patterns + __builtin_ctzll(mask);
                }
            }
        };
        vector<std::thread> pool;
        for (int t = 0; t < threads; t++)
            pool.emplace_back(work, t);
        for (auto &thread : pool)
            thread.join();

        size_t kept = 0;
        long long found = 0;
        for (int f : pending) {
            if (result[f].pattern < 0)
                pending[kept++] = f;
            else
                found++;
        }
        pending.resize(kept);
        patterns += width;
        if (found) {
            detected_count += found;
            last_detection = patterns;
        }
        if (patterns >= next_report || pending.empty()) {
            printf("patterns %lld detected %lld of %lld (%.3f%%)\n", patterns, detected_count, total_active,
                   100.0 * detected_count / total_active);
            fflush(stdout);
            while (next_report <= patterns)
                next_report *= 2;
        }
    }

    // CLASSES OF THE FAULTS LEFT
    vector<Word> constant;
    constants(model, constant);
    vector<vector<char>> structural_open;
    vector<char> structural = observable(model, -1, constant, structural_open);
    vector<vector<char>> lane_open[LANES];
    vector<char> lane_reach[LANES];
    for (int k = 0; k < LANES; k++)
        lane_reach[k] = observable(model, k, constant, lane_open[k]);
    vector<char> sink_reach(model.nets, 0);
    for (int n : model.sinks)
        sink_reach[n] = 1;
    for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
        const Gate &gate = model.gates[*it];
        if (sink_reach[gate.out])
            for (int n : gate.in)
                sink_reach[n] = 1;
    }

    FILE *out = fopen(results_path.c_str(), "w");
    if (!out) {
        std::cerr << "fault_sim: cannot write " << results_path << "\n";
        return 2;
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    fprintf(out, "# patterns %lld given %zu seed %llu threads %d seconds %.1f\n", patterns, vectors.size(),
            (unsigned long long)seed, threads, seconds);
    for (size_t f = 0; f < model.faults.size(); f++) {
        const Fault &fault = model.faults[f];
        if (!active[f])
            continue;
        if (result[f].pattern >= 0) {
            fprintf(out, "%d D %lld\n", fault.id, result[f].pattern);
            continue;
        }
        int site = fault.stem ? fault.net : model.gates[fault.net].in[fault.pin];
        string flags;
        for (int k = 0; k < LANES; k++) {
            const Word &c = constant[site];
            uint64_t at = fault.value ? c.high : c.low;
            if ((at >> k) & 1) {
                flags += " const=" + std::to_string(k);
                break;
            }
        }
        auto reaches = [&](const vector<char> &reach, const vector<vector<char>> &open) {
            if (fault.stem)
                return (bool)reach[fault.net];
            const Gate &gate = model.gates[fault.net];
            return open[fault.net][fault.pin] && reach[gate.out];
        };
        if (!reaches(structural, structural_open)) {
            flags += " blocked=S";
            bool sink = fault.stem ? sink_reach[fault.net] : sink_reach[model.gates[fault.net].out];
            if (sink)
                flags += " sink";
        } else {
            for (int k = 0; k < LANES; k++)
                if (!reaches(lane_reach[k], lane_open[k])) {
                    flags += " blocked=" + std::to_string(k);
                    break;
                }
        }
        if (!ever_known[site])
            flags += " xsite";
        if (result[f].possible)
            flags += " possible";
        fprintf(out, "%d U%s\n", fault.id, flags.c_str());
    }
    fclose(out);
    printf("done: %lld patterns, %lld of %lld detected, %.1f s on %d threads\n", patterns, detected_count,
           total_active, seconds, threads);
    return 0;
}
