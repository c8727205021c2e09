#include "bilge/scenario.h"

#include <algorithm>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>

namespace bilge {

const char *const COUNTER_NAMES[8] = {"sync_errors", "lock_losses", "bip_errors", "markers_checked",
                                      "marker_errors", "seed_errors", "map_mismatches", "missing_blocks"};
const char *const LINK_COUNTER_NAMES[4] = {"columns", "skips_deleted", "skips_repeated", "width_changes"};

namespace {

struct Field {
    const char *name;
    int first;    // block bit of field bit 0
    int size;
};

// Ordered-set fields as block bits (payload bit k is block bit k + 3)
const Field FIELDS[] = {
    {"sync", 0, 2},         {"invert", 2, 1},          {"type", 3, 6},
    {"lane", 9, 5},         {"lane_check", 14, 5},     {"width", 19, 3},
    {"width_check", 22, 3}, {"sequence", 25, 10},      {"bip", 35, 8},
    {"bip_check", 43, 8},   {"sequence_check", 51, 10}, {"countdown", 25, 2},
    {"countdown_check", 27, 2}, {"state", 9, 58},      {"payload", 3, 64},
};

bool parse_unsigned(const std::string &text, uint64_t &value)
{
    if (text.empty())
        return false;
    char *end = nullptr;
    value = std::strtoull(text.c_str(), &end, 0);
    return *end == 0;
}

bool parse_double(const std::string &text, double &value)
{
    if (text.empty())
        return false;
    char *end = nullptr;
    value = std::strtod(text.c_str(), &end);
    return *end == 0;
}

// <column>, <metaframe>/<column>, either with +<bit>
bool parse_time(const std::string &text, uint64_t &column, unsigned &bit)
{
    std::string rest = text;
    bit = 0;
    size_t plus = rest.find('+');
    if (plus != std::string::npos) {
        uint64_t value;
        if (!parse_unsigned(rest.substr(plus + 1), value) || value >= 67)
            return false;
        bit = unsigned(value);
        rest = rest.substr(0, plus);
    }
    size_t slash = rest.find('/');
    if (slash != std::string::npos) {
        uint64_t metaframe, offset;
        if (!parse_unsigned(rest.substr(0, slash), metaframe) || !parse_unsigned(rest.substr(slash + 1), offset)
            || offset >= 1024)
            return false;
        column = metaframe * 1024 + offset;
        return true;
    }
    return parse_unsigned(rest, column);
}

int parse_side(const std::string &text)
{
    if (text == "left")
        return 0;
    if (text == "right")
        return 1;
    return -1;
}

bool parse_lane(const std::string &text, int &lane)
{
    uint64_t value;
    if (!parse_unsigned(text, value) || value > 15)
        return false;
    lane = int(value);
    return true;
}

unsigned width_code_of(uint64_t lanes)
{
    switch (lanes) {
    case 1: return 0;
    case 2: return 1;
    case 4: return 2;
    case 8: return 3;
    case 16: return 4;
    default: return 7;
    }
}

bool parse_compare(const std::string &text, Compare &compare, uint64_t &value)
{
    std::string number = text;
    compare = Compare::Equal;
    if (number.rfind(">=", 0) == 0) {
        compare = Compare::AtLeast;
        number = number.substr(2);
    } else if (number.rfind("<=", 0) == 0) {
        compare = Compare::AtMost;
        number = number.substr(2);
    }
    return parse_unsigned(number, value);
}

} // namespace

int field_bit(const std::string &name)
{
    uint64_t number;
    if (parse_unsigned(name, number))
        return number < 67 ? int(number) : -1;
    size_t dot = name.find('.');
    std::string base = name.substr(0, dot);
    uint64_t index = 0;
    if (dot != std::string::npos && !parse_unsigned(name.substr(dot + 1), index))
        return -1;
    for (const Field &field : FIELDS)
        if (base == field.name)
            return index < uint64_t(field.size) ? field.first + int(index) : -1;
    return -1;
}

bool load_scenario(const std::string &path, Scenario &scenario, std::string &error)
{
    std::ifstream file(path);
    if (!file) {
        error = path + ": cannot open";
        return false;
    }
    scenario = Scenario();
    scenario.path = path;
    scenario.name = path.substr(path.find_last_of('/') + 1);

    // default start states, nonzero and different per lane
    for (int lane = 0; lane < 16; ++lane)
        scenario.scrambler[lane] = (0x2D3C4B5A69788796ull * uint64_t(lane + 1) ^ 0x0123456789ABCDEull)
                                   & ((uint64_t(1) << 58) - 1);

    std::string line;
    int number = 0;
    auto fail = [&](const std::string &message) {
        error = path + ":" + std::to_string(number) + ": " + message;
        return false;
    };

    while (std::getline(file, line)) {
        ++number;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line = line.substr(0, hash);
        std::istringstream stream(line);
        std::vector<std::string> words;
        for (std::string word; stream >> word;)
            words.push_back(word);
        if (words.empty())
            continue;

        // A sweep_at line takes the actions of an at line, fired by the testbench when the side's sweep
        // has started its window at the tested tap, so it is rewritten as one.
        int sweep_side = -1;
        int sweep_tap = -1;
        int sweep_number = 1;
        int sweep_after = -1;
        if (words[0] == "sweep_at") {
            uint64_t tap;
            if (words.size() < 4 || (sweep_side = parse_side(words[1])) < 0 || !parse_unsigned(words[2], tap)
                || tap > 127)
                return fail("expected: sweep_at <left|right> <tap> <action> ...");
            sweep_tap = int(tap);
            if (words[3] == "sweep") {
                uint64_t sweep, after;
                if (words.size() < 8 || !parse_unsigned(words[4], sweep) || sweep < 1 || sweep > 255
                    || words[5] != "after" || !parse_unsigned(words[6], after) || after > 65535)
                    return fail("expected: sweep_at <left|right> <tap> sweep <n> after <block times> <action> ...");
                sweep_number = int(sweep);
                sweep_after = int(after);
                words.erase(words.begin() + 3, words.begin() + 7);
            }
            words.erase(words.begin() + 1);
            words[0] = "at";
            words[1] = "0";
        }

        const std::string &keyword = words[0];
        size_t count = words.size();
        uint64_t value;
        int lane;

        // settings
        if (keyword == "name") {
            scenario.name = line.substr(line.find("name") + 5);
        } else if (keyword == "end") {
            unsigned bit;
            if (count != 2 || !parse_time(words[1], scenario.end_column, bit))
                return fail("expected: end <column>");
        } else if (keyword == "skew") {
            int64_t bits;
            if (count != 3 || !parse_unsigned(words[2], value))
                return fail("expected: skew <lane|left|right> <bits>");
            bits = int64_t(value);
            int side = parse_side(words[1]);
            if (side >= 0) {
                for (int i = 0; i < 8; ++i)
                    scenario.skew[side * 8 + i] += bits;
            } else if (parse_lane(words[1], lane)) {
                scenario.skew[lane] += bits;
            } else {
                return fail("bad lane or side");
            }
        } else if (keyword == "scrambler") {
            if (count != 3 || !parse_lane(words[1], lane) || !parse_unsigned(words[2], value)
                || value == 0 || value >> 58)
                return fail("expected: scrambler <lane> <nonzero 58-bit state>");
            scenario.scrambler[lane] = value;
        } else if (keyword == "polarity") {
            if (count != 2 || !parse_lane(words[1], lane))
                return fail("expected: polarity <lane>");
            scenario.polarity[lane] = true;
        } else if (keyword == "ppm") {
            if (count != 2 || !parse_double(words[1], scenario.ppm))
                return fail("expected: ppm <value>");
        } else if (keyword == "drift") {
            if (count != 4 || !parse_double(words[1], scenario.drift_low)
                || !parse_double(words[2], scenario.drift_high) || !parse_unsigned(words[3], scenario.drift_ramp)
                || scenario.drift_ramp == 0)
                return fail("expected: drift <low ppm> <high ppm> <ramp columns>");
            scenario.drift = true;
        } else if (keyword == "seed") {
            if (count != 2 || !parse_unsigned(words[1], scenario.seed))
                return fail("expected: seed <number>");
        } else if (keyword == "phase") {
            if (count != 2 || !parse_double(words[1], scenario.receiver_phase_ps))
                return fail("expected: phase <ps>");
        } else if (keyword == "lane_delay") {
            double delay;
            if (count != 3 || !parse_lane(words[1], lane) || !parse_double(words[2], delay) || delay < 0)
                return fail("expected: lane_delay <lane> <ps>");
            scenario.lane_delay_ps[lane] = delay;
        } else if (keyword == "eye_none") {
            if (count != 2 || !parse_lane(words[1], lane))
                return fail("expected: eye_none <lane>");
            scenario.eye_none[lane] = true;

        // timed actions
        } else if (keyword == "at") {
            if (count < 3)
                return fail("expected: at <time> <action> ...");
            ScenarioEvent event;
            event.line = number;
            if (!parse_time(words[1], event.column, event.bit))
                return fail("bad time '" + words[1] + "'");
            const std::string &action = words[2];
            if (action == "slip") {
                event.action = Action::Slip;
                if (count != 5 || !parse_lane(words[3], event.lane) || (words[4] != "drop" && words[4] != "repeat"))
                    return fail("expected: slip <lane> drop|repeat");
                event.drop = words[4] == "drop";
            } else if (action == "flip") {
                event.action = Action::Flip;
                if (count < 5 || !parse_lane(words[3], event.lane))
                    return fail("expected: flip <lane> <bit>...");
                for (size_t i = 4; i < count; ++i) {
                    int bit = field_bit(words[i]);
                    if (bit < 0)
                        return fail("unknown block bit '" + words[i] + "'");
                    event.bits.push_back(unsigned(bit));
                }
            } else if (action == "burst") {
                event.action = Action::Burst;
                if (count != 5 || !parse_lane(words[3], event.lane) || !parse_unsigned(words[4], event.length)
                    || event.length == 0)
                    return fail("expected: burst <lane> <bits>");
            } else if (action == "stop" || action == "start") {
                event.action = action == "stop" ? Action::Stop : Action::Start;
                event.side = count == 4 ? parse_side(words[3]) : -1;
                if (event.side < 0)
                    return fail("expected: stop|start left|right");
            } else if (action == "width") {
                event.action = Action::Width;
                if (count < 4 || !parse_unsigned(words[3], value) || width_code_of(value) > 4)
                    return fail("expected: width <1|2|4|8|16> [order <lane>...]");
                event.width_code = width_code_of(value);
                if (count > 4) {
                    if (words[4] != "order" || count != 5 + value)
                        return fail("order needs one physical lane per logical lane");
                    for (size_t i = 5; i < count; ++i) {
                        int physical;
                        if (!parse_lane(words[i], physical))
                            return fail("bad lane in order");
                        event.order.push_back(physical);
                    }
                }
            } else if (action == "marker") {
                event.action = Action::Marker;
                uint64_t lane_number, lanes;
                if (count != 6 || !parse_lane(words[3], event.lane) || !parse_unsigned(words[4], lane_number)
                    || lane_number > 31 || !parse_unsigned(words[5], lanes) || width_code_of(lanes) > 4)
                    return fail("expected: marker <lane> <lane number> <width lanes>");
                event.lane_number = unsigned(lane_number);
                event.width_code = width_code_of(lanes);
            } else if (action == "ppm") {
                event.action = Action::Ppm;
                if (count != 4 || !parse_double(words[3], event.ppm))
                    return fail("expected: ppm <value>");
            } else if (action == "retrain" || action == "tap_write") {
                TrainingRequest request;
                request.column = event.column;
                request.line = number;
                request.refused = words[count - 1] == "refused";
                size_t given = count - (request.refused ? 1 : 0);
                if (action == "retrain") {
                    int side = given == 4 ? parse_side(words[3]) : -1;
                    if (given != 4 || (side < 0 && words[3] != "both"))
                        return fail("expected: retrain <left|right|both> [refused]");
                    request.sides = side < 0 ? 3u : 1u << side;
                } else {
                    request.kind = TrainingRequest::TapWrite;
                    if (given != 5 || !parse_lane(words[3], request.lane) || !parse_unsigned(words[4], value)
                        || value > 127)
                        return fail("expected: tap_write <lane> <tap 0 to 127> [refused]");
                    request.tap = unsigned(value);
                }
                scenario.training_requests.push_back(request);
                continue;
            } else if (action == "reset" && sweep_side >= 0) {
                event.action = Action::Reset;
                event.side = count == 4 ? parse_side(words[3]) : -2;
                if (count == 4 && words[3] == "core")
                    event.side = -1;
                if (event.side < -1)
                    return fail("expected: reset core|left|right");
            } else {
                return fail("unknown action '" + action + "'");
            }
            if (sweep_side >= 0) {
                if (event.action != Action::Slip && event.action != Action::Flip && event.action != Action::Burst
                    && event.action != Action::Stop && event.action != Action::Reset)
                    return fail("sweep_at takes slip, flip, burst, stop or reset");
                if (sweep_after >= 0 && event.action != Action::Slip && event.action != Action::Flip)
                    return fail("sweep_at with a sweep and a time takes slip or flip");
                event.sweep_side = sweep_side;
                event.sweep_tap = sweep_tap;
                event.sweep_number = sweep_number;
                event.sweep_after = sweep_after;
                scenario.sweep_events.push_back(event);
            } else {
                scenario.events.push_back(event);
            }

        // the far end's host and the receiver's eye training
        } else if (keyword == "widen_when_trained") {
            int side = count == 2 ? parse_side(words[1]) : -1;
            if (side < 0)
                return fail("expected: widen_when_trained <left|right>");
            scenario.widen_when_trained[side] = true;
        } else if (keyword == "expect_train") {
            TrainingExpectation expectation;
            expectation.line = number;
            expectation.side = count >= 3 ? parse_side(words[1]) : -1;
            if (expectation.side < 0 || (words[2] != "trained" && words[2] != "untrained"))
                return fail("expected: expect_train <left|right> trained|untrained [partial] [abandoned] sweeps <n>");
            expectation.state = words[2] == "trained" ? 3u : 0u;
            size_t index = 3;
            for (; index < count && words[index] != "sweeps"; ++index) {
                if (words[index] == "partial")
                    expectation.partial = true;
                else if (words[index] == "abandoned")
                    expectation.abandoned = true;
                else
                    return fail("unknown training flag '" + words[index] + "'");
            }
            if (index + 2 != count || !parse_unsigned(words[index + 1], value) || value > 255)
                return fail("expected: sweeps <n> at the end of expect_train");
            expectation.sweeps = unsigned(value);
            scenario.training_expectations.push_back(expectation);

        // expectations
        } else if (keyword == "expect") {
            Expectation expectation;
            expectation.line = number;
            if (count >= 2 && words[1] == "counter") {
                expectation.kind = Expectation::Counter;
                if (count != 5)
                    return fail("expected: expect counter <lane|all> <name> <value>");
                if (words[2] != "all" && !parse_lane(words[2], expectation.lane))
                    return fail("bad lane");
                auto name = std::find_if(std::begin(COUNTER_NAMES), std::end(COUNTER_NAMES),
                                         [&](const char *n) { return words[3] == n; });
                if (name == std::end(COUNTER_NAMES))
                    return fail("unknown counter '" + words[3] + "'");
                expectation.counter = int(name - std::begin(COUNTER_NAMES));
                if (!parse_compare(words[4], expectation.compare, expectation.value))
                    return fail("bad value");
            } else if (count >= 2 && words[1] == "link") {
                expectation.kind = Expectation::Link;
                if (count != 4)
                    return fail("expected: expect link <name> <value>");
                auto name = std::find_if(std::begin(LINK_COUNTER_NAMES), std::end(LINK_COUNTER_NAMES),
                                         [&](const char *n) { return words[2] == n; });
                if (name == std::end(LINK_COUNTER_NAMES))
                    return fail("unknown link counter '" + words[2] + "'");
                expectation.counter = int(name - std::begin(LINK_COUNTER_NAMES));
                if (!parse_compare(words[3], expectation.compare, expectation.value))
                    return fail("bad value");
            } else if (count == 3 && (words[1] == "aligned" || words[1] == "not_aligned")) {
                expectation.kind = words[1] == "aligned" ? Expectation::Aligned : Expectation::NotAligned;
                if (words[2] != "all" && !parse_lane(words[2], expectation.lane))
                    return fail("bad lane");
            } else if (count == 3 && words[1] == "relock") {
                expectation.kind = Expectation::Relock;
                if (!parse_unsigned(words[2], expectation.value))
                    return fail("bad column count");
            } else {
                return fail("unknown expectation");
            }
            scenario.expectations.push_back(expectation);
        // read by the testbench alone
        } else if (keyword == "expect_taps_kept") {
            if (count > 2 || (count == 2 && !parse_unsigned(words[1], value)))
                return fail("expected: expect_taps_kept [<relock columns>]");
        } else {
            return fail("unknown keyword '" + keyword + "'");
        }
    }

    if (scenario.end_column == 0) {
        error = path + ": missing 'end <column>'";
        return false;
    }
    std::stable_sort(scenario.events.begin(), scenario.events.end(),
                     [](const ScenarioEvent &a, const ScenarioEvent &b) { return a.bit_time() < b.bit_time(); });

    // sides stop and start in turn, and never both at once. A clock stop of a sweep_at line comes during
    // power-up training, before every timed event.
    int stopped[2] = {0, 0};
    for (const ScenarioEvent &event : scenario.sweep_events) {
        if (event.action != Action::Stop)
            continue;
        number = event.line;
        if (stopped[0] || stopped[1])
            return fail("only one sweep_at line may stop a clock");
        stopped[event.side] = 1;
    }
    for (const ScenarioEvent &event : scenario.events) {
        if (event.action != Action::Stop && event.action != Action::Start)
            continue;
        number = event.line;
        int &state = stopped[event.side];
        if ((event.action == Action::Stop) == (state == 1))
            return fail(event.action == Action::Stop ? "side already stopped" : "side not stopped");
        state = event.action == Action::Stop;
        if (stopped[0] && stopped[1])
            return fail("both sides stopped at once");
    }
    return true;
}

} // namespace bilge
