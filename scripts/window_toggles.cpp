// =============================================================================
// window_toggles.cpp    Toggles and high time per net and window
// =============================================================================

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>
#include <vector>

namespace {

// -----------------------------------------------------------------------------
// Signals
// -----------------------------------------------------------------------------
// Values: 0, 1, and 2 for x or z. A bit changes once time moves on, so that
// steps within one instant make no toggle, and only 0 to 1 or 1 to 0 counts.
struct Bit {
    uint8_t settled = 2;
    uint8_t latest = 2;
    uint8_t dirty = 0;
    int32_t clock = -1;
    uint64_t since = 0;
};

// A clock pin whose edges are counted by the state of its enable pins, as
// they stood before the edge. State 2^n holds edges with an unknown enable.
constexpr int MAX_ENABLES = 4;
constexpr int STATES = (1 << MAX_ENABLES) + 1;

struct Clock {
    std::string instance;
    std::string pin;
    std::vector<std::string> enable_pins;
    int64_t bit = -1;
    std::vector<int64_t> enables;
    int32_t next = -1;  // another clock pin on the same net
};

std::vector<Bit> bits;
std::vector<int64_t> first_bit;  // by code number, -1 when not counted
std::vector<int32_t> widths;
std::vector<uint32_t> dirty_bits;
std::vector<Clock> clocks;
std::map<std::string, int64_t> wanted_pins;

std::vector<uint64_t> edges;  // window k is (edges[k], edges[k + 1]]
size_t windows = 0;
std::vector<uint32_t> toggles;
std::vector<uint32_t> high;
std::vector<uint32_t> clock_edges;  // clock, window, rise or fall, state

uint64_t now = 0;
size_t now_window = 0;
uint64_t late_changes = 0;
uint64_t changes = 0;

void fail(const std::string& message) {
    std::fprintf(stderr, "window_toggles: %s\n", message.c_str());
    std::exit(1);
}

// Codes are numbered in base 95 with no zero digit, so that no two meet
int64_t code_number(const char* text, size_t length) {
    int64_t value = 0;
    for (size_t i = length; i-- > 0;) {
        const unsigned char c = text[i];
        if (c < 33 || c > 126)
            return -1;
        value = value * 95 + (c - 32);
    }
    return value;
}

double ticks_per_ns(const std::string& timescale) {
    char* unit = nullptr;
    const double count = std::strtod(timescale.c_str(), &unit);
    const std::string name = unit ? unit : "";
    double seconds = 0;
    if (name == "s")
        seconds = 1;
    else if (name == "ms")
        seconds = 1e-3;
    else if (name == "us")
        seconds = 1e-6;
    else if (name == "ns")
        seconds = 1e-9;
    else if (name == "ps")
        seconds = 1e-12;
    else if (name == "fs")
        seconds = 1e-15;
    if (count <= 0 || seconds == 0)
        fail("unparsed timescale " + timescale);
    return 1e-9 / (count * seconds);
}

// -----------------------------------------------------------------------------
// Windows
// -----------------------------------------------------------------------------
size_t window_of(uint64_t time) {
    if (time <= edges.front())
        return SIZE_MAX;
    while (now_window + 1 < windows && time > edges[now_window + 1])
        now_window++;
    return now_window;
}

void add_high(uint64_t from, uint64_t to, size_t index) {
    if (to <= from)
        return;
    size_t k = 0;
    while (k < windows && edges[k + 1] < from)
        k++;
    for (; k < windows && edges[k] < to; k++) {
        const uint64_t start = std::max(from, edges[k]);
        const uint64_t end = std::min(to, edges[k + 1]);
        if (end > start)
            high[index * windows + k] += static_cast<uint32_t>(end - start);
    }
}

// Bits that changed at the current instant settle before time moves on.
// Clock edges are classed first, while the enables still hold their values
// from before the edge.
void settle(bool counted) {
    const size_t window = window_of(now);
    const bool in_windows = counted && window != SIZE_MAX && now <= edges.back();
    if (in_windows) {
        for (uint32_t index : dirty_bits) {
            const Bit& bit = bits[index];
            if (bit.clock < 0 || bit.latest == bit.settled || bit.settled == 2 || bit.latest == 2)
                continue;
            const size_t rise = bit.latest == 1 ? 0 : 1;
            for (int32_t number = bit.clock; number >= 0; number = clocks[number].next) {
                const Clock& clock = clocks[number];
                int state = 0;
                for (size_t k = 0; k < clock.enables.size(); k++) {
                    const uint8_t level = bits[clock.enables[k]].settled;
                    if (level == 2) {
                        state = 1 << MAX_ENABLES;
                        break;
                    }
                    state |= level << k;
                }
                clock_edges[((number * windows + window) * 2 + rise) * STATES + state]++;
            }
        }
    }
    for (uint32_t index : dirty_bits) {
        Bit& bit = bits[index];
        bit.dirty = 0;
        if (bit.latest == bit.settled)
            continue;
        if (counted && window != SIZE_MAX && bit.settled != 2 && bit.latest != 2) {
            if (now > edges.back())
                late_changes++;
            else
                toggles[index * windows + window]++;
        }
        if (bit.settled == 1)
            add_high(bit.since, now, index);
        bit.settled = bit.latest;
        bit.since = now;
    }
    dirty_bits.clear();
}

void set_bit(uint64_t index, uint8_t value) {
    Bit& bit = bits[index];
    bit.latest = value;
    if (!bit.dirty) {
        bit.dirty = 1;
        dirty_bits.push_back(static_cast<uint32_t>(index));
    }
}

uint8_t level(char c) {
    if (c == '0')
        return 0;
    if (c == '1')
        return 1;
    return 2;
}

// -----------------------------------------------------------------------------
// Header
// -----------------------------------------------------------------------------
// Variables at or below the scope are counted, each bit of a vector by
// itself. Their names go to the variable list, with the scope path below
// the counted scope.
std::string read_header(FILE* input, const std::vector<std::string>& scope, FILE* names) {
    std::vector<std::string> stack;
    std::string timescale;
    std::string word;
    std::vector<std::string> words;
    int character;

    auto flush = [&]() {
        if (words.empty())
            return false;
        if (words[0] == "$enddefinitions")
            return true;
        if (words[0] == "$scope" && words.size() >= 3) {
            stack.push_back(words[2]);
        } else if (words[0] == "$upscope") {
            if (stack.empty())
                fail("$upscope without a scope");
            stack.pop_back();
        } else if (words[0] == "$var" && words.size() >= 5) {
            bool inside = stack.size() >= scope.size();
            for (size_t i = 0; inside && i < scope.size(); i++)
                inside = stack[i] == scope[i];
            const std::string& type = words[1];
            if (inside && type != "real" && type != "parameter" && type != "event") {
                const int width = std::atoi(words[2].c_str());
                const int64_t number = code_number(words[3].c_str(), words[3].size());
                if (width <= 0 || number < 0)
                    fail("unparsed variable " + words[3]);
                if (static_cast<size_t>(number) >= first_bit.size()) {
                    first_bit.resize(number + 1, -1);
                    widths.resize(number + 1, 0);
                }
                if (first_bit[number] < 0) {
                    first_bit[number] = static_cast<int64_t>(bits.size());
                    widths[number] = width;
                    bits.resize(bits.size() + width);
                } else if (widths[number] != width) {
                    fail("code " + words[3] + " of " + words[4] + " has widths " + std::to_string(widths[number]) +
                         " and " + words[2]);
                }
                std::string path;
                for (size_t i = scope.size(); i < stack.size(); i++)
                    path += stack[i] + "/";
                const std::string range = words.size() >= 7 && words[5][0] == '[' ? words[5] : "";
                std::fprintf(names, "%s\t%s\t%s\t%d\t%lld\n", path.c_str(), words[4].c_str(), range.c_str(), width,
                             static_cast<long long>(first_bit[number]));
                if (width == 1 && stack.size() == scope.size() + 1) {
                    auto found = wanted_pins.find(stack.back() + "\t" + words[4]);
                    if (found != wanted_pins.end())
                        found->second = first_bit[number];
                }
            }
        } else if (words[0] == "$timescale") {
            for (size_t i = 1; i < words.size() && words[i] != "$end"; i++)
                timescale += words[i];
        }
        return false;
    };

    while ((character = getc_unlocked(input)) != EOF) {
        if (!std::isspace(character)) {
            word.push_back(static_cast<char>(character));
            continue;
        }
        if (word.empty())
            continue;
        if (words.empty() && word[0] != '$')
            fail("unexpected header word " + word);
        words.push_back(word);
        if (word == "$end") {
            if (flush())
                return timescale;
            words.clear();
        }
        word.clear();
    }
    fail("the header ends before $enddefinitions");
    return timescale;
}

// -----------------------------------------------------------------------------
// Value changes
// -----------------------------------------------------------------------------
void read_changes(FILE* input) {
    std::vector<char> buffer(1 << 24);
    bool started = false;

    auto handle = [&](const char* text, size_t length) {
        if (length == 0)
            return;
        const char first = text[0];
        if (first == '#') {
            const uint64_t time = std::strtoull(text + 1, nullptr, 10);
            if (time < now)
                fail("time runs backwards at #" + std::to_string(time));
            if (time != now || !started) {
                settle(started);
                now = time;
                started = true;
            }
            return;
        }
        if (first == '$')
            return;
        changes++;
        if (first == '0' || first == '1' || first == 'x' || first == 'X' || first == 'z' || first == 'Z') {
            const int64_t number = code_number(text + 1, length - 1);
            if (number < 0)
                fail("unparsed change " + std::string(text, length));
            if (static_cast<size_t>(number) < first_bit.size() && first_bit[number] >= 0)
                set_bit(first_bit[number], level(first));
            return;
        }
        if (first == 'b' || first == 'B') {
            const char* space = static_cast<const char*>(std::memchr(text, ' ', length));
            if (!space)
                fail("unparsed change " + std::string(text, length));
            const int64_t number = code_number(space + 1, text + length - space - 1);
            if (number < 0)
                fail("unparsed change " + std::string(text, length));
            if (static_cast<size_t>(number) >= first_bit.size() || first_bit[number] < 0)
                return;
            const int width = widths[number];
            const int given = static_cast<int>(space - text - 1);
            const char* digits = text + 1;
            // A shorter value is widened by 0, or by its own x or z
            const uint8_t pad = given > 0 && level(digits[0]) == 2 ? 2 : 0;
            for (int i = 0; i < width; i++) {
                const int position = given - 1 - i;
                set_bit(first_bit[number] + i, position >= 0 ? level(digits[position]) : pad);
            }
            return;
        }
        if (first == 'r' || first == 'R' || first == 's' || first == 'S')
            return;
        fail("unparsed change " + std::string(text, length));
    };

    size_t read;
    std::string rest;
    while ((read = std::fread(buffer.data(), 1, buffer.size(), input)) > 0) {
        size_t start = 0;
        for (size_t i = 0; i < read; i++) {
            if (buffer[i] != '\n')
                continue;
            if (!rest.empty()) {
                rest.append(buffer.data() + start, i - start);
                handle(rest.data(), rest.size());
                rest.clear();
            } else {
                size_t end = i;
                while (end > start && (buffer[end - 1] == ' ' || buffer[end - 1] == '\r'))
                    end--;
                size_t begin = start;
                while (begin < end && buffer[begin] == ' ')
                    begin++;
                handle(buffer.data() + begin, end - begin);
            }
            start = i + 1;
        }
        rest.append(buffer.data() + start, read - start);
    }
    if (!rest.empty())
        handle(rest.data(), rest.size());
    settle(started);
}

// Lines of INSTANCE, CLOCK_PIN and up to four enable pins, tab-separated
void read_clocks(const char* path) {
    FILE* file = std::fopen(path, "r");
    if (!file)
        fail(std::string("cannot read ") + path);
    char line[4096];
    while (std::fgets(line, sizeof line, file)) {
        std::vector<std::string> fields;
        std::string field;
        for (const char* c = line; *c && *c != '\n'; c++) {
            if (*c == '\t') {
                fields.push_back(field);
                field.clear();
            } else {
                field.push_back(*c);
            }
        }
        fields.push_back(field);
        if (fields.size() < 2 || fields.size() > 2 + MAX_ENABLES)
            fail(std::string("unparsed clock line in ") + path);
        Clock clock;
        clock.instance = fields[0];
        clock.pin = fields[1];
        clock.enable_pins.assign(fields.begin() + 2, fields.end());
        wanted_pins[clock.instance + "\t" + clock.pin] = -1;
        for (const std::string& pin : clock.enable_pins)
            wanted_pins[clock.instance + "\t" + pin] = -1;
        clocks.push_back(clock);
    }
    std::fclose(file);
}

}  // namespace

// -----------------------------------------------------------------------------
// Main
// -----------------------------------------------------------------------------
int main(int argc, char** argv) {
    if (argc != 5 && argc != 6) {
        std::fprintf(stderr, "usage: window_toggles VCD SCOPE EDGES OUT_PREFIX [CLOCKS]\n");
        return 2;
    }
    const std::string prefix = argv[4];
    if (argc == 6)
        read_clocks(argv[5]);

    std::vector<std::string> scope;
    for (const char* part = argv[2]; *part;) {
        const char* dot = std::strchr(part, '.');
        scope.emplace_back(part, dot ? dot - part : std::strlen(part));
        part = dot ? dot + 1 : part + std::strlen(part);
    }

    FILE* input = std::string(argv[1]) == "-" ? stdin : std::fopen(argv[1], "r");
    if (!input)
        fail(std::string("cannot read ") + argv[1]);
    FILE* names = std::fopen((prefix + ".vars.tsv").c_str(), "w");
    if (!names)
        fail("cannot write " + prefix + ".vars.tsv");
    const std::string timescale = read_header(input, scope, names);
    std::fclose(names);
    if (bits.empty())
        fail("no variable below scope " + std::string(argv[2]));

    for (size_t k = 0; k < clocks.size(); k++) {
        Clock& clock = clocks[k];
        clock.bit = wanted_pins[clock.instance + "\t" + clock.pin];
        for (const std::string& pin : clock.enable_pins)
            clock.enables.push_back(wanted_pins[clock.instance + "\t" + pin]);
        if (clock.bit < 0 || std::count(clock.enables.begin(), clock.enables.end(), -1))
            fail("no pin " + clock.pin + " or one of its enables on " + clock.instance);
        clock.next = bits[clock.bit].clock;
        bits[clock.bit].clock = static_cast<int32_t>(k);
    }

    // Window edges in ns, in ticks of the dump's timescale
    const double per_ns = ticks_per_ns(timescale);
    FILE* edge_file = std::fopen(argv[3], "r");
    if (!edge_file)
        fail(std::string("cannot read ") + argv[3]);
    double edge_ns;
    while (std::fscanf(edge_file, "%lf", &edge_ns) == 1) {
        const uint64_t edge = static_cast<uint64_t>(std::llround(edge_ns * per_ns));
        if (!edges.empty() && edge <= edges.back())
            fail("window edges must rise by at least one tick");
        edges.push_back(edge);
    }
    if (!std::feof(edge_file))
        fail(std::string("unparsed window edge in ") + argv[3]);
    std::fclose(edge_file);
    if (edges.size() < 2)
        fail("fewer than two window edges");
    windows = edges.size() - 1;

    toggles.assign(bits.size() * windows, 0);
    high.assign(bits.size() * windows, 0);
    clock_edges.assign(clocks.size() * windows * 2 * STATES, 0);
    read_changes(input);

    // The last high stretch of each bit ends with the dump
    for (size_t index = 0; index < bits.size(); index++)
        if (bits[index].settled == 1)
            add_high(bits[index].since, now, index);

    auto write = [&](const std::string& name, const std::vector<uint32_t>& data) {
        FILE* output = std::fopen((prefix + name).c_str(), "wb");
        if (!output || std::fwrite(data.data(), sizeof(uint32_t), data.size(), output) != data.size())
            fail("cannot write " + prefix + name);
        std::fclose(output);
    };
    write(".toggles", toggles);
    write(".high", high);
    write(".edges", clock_edges);

    FILE* summary = std::fopen((prefix + ".summary").c_str(), "w");
    if (!summary)
        fail("cannot write " + prefix + ".summary");
    std::fprintf(summary, "timescale %s\nticks_per_ns %.9g\nend %llu\nbits %zu\nwindows %zu\nclocks %zu\n"
                 "states %d\nchanges %llu\nlate %llu\n",
                 timescale.c_str(), per_ns, static_cast<unsigned long long>(now), bits.size(), windows,
                 clocks.size(), STATES, static_cast<unsigned long long>(changes),
                 static_cast<unsigned long long>(late_changes));
    std::fclose(summary);
    return 0;
}
