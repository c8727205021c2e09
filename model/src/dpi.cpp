#include "bilge/dpi.h"

#include <cstdio>
#include <string>

#include "bilge/session.h"

namespace {

bilge::Session session;

bool ready()
{
    if (session.farend)
        return true;
    std::fprintf(stderr, "bilge model: farend_open has not succeeded\n");
    return false;
}

} // namespace

extern "C" {

int farend_open(const char *scenario_path, int delay_metaframes)
{
    std::string error;
    if (!session.open(scenario_path ? scenario_path : "", error, false,
                      delay_metaframes > 0 ? uint64_t(delay_metaframes) : 0)) {
        std::fprintf(stderr, "bilge model: %s\n", error.c_str());
        return 1;
    }
    return 0;
}

int farend_next_bits(int side)
{
    return ready() ? int(session.next_bits(side)) : 0;
}

double farend_bit_period_ps(void)
{
    return session.farend ? session.farend->bit_period_ps() : bilge::NOMINAL_BIT_PERIOD_PS;
}

int farend_side_running(int side)
{
    return ready() && session.farend->side_running(side) ? 1 : 0;
}

long long farend_columns_sent(void)
{
    return ready() ? (long long)session.farend->columns_sent() : 0;
}

int scoreboard_column(int valid, int kind, int width_code, int lane_valid, int lane_control,
                      const svBitVecVal *payload, const svBitVecVal *lane_status, int sequence, int metaframe)
{
    if (!ready())
        return 1;
    bilge::ColumnOutput output;
    output.valid = valid != 0;
    output.kind = unsigned(kind) & 3u;
    output.width_code = unsigned(width_code) & 7u;
    output.lane_valid = unsigned(lane_valid) & 0xFFFFu;
    output.lane_control = unsigned(lane_control) & 0xFFFFu;
    for (int lane = 0; lane < 16; ++lane) {
        output.payload[lane] = uint64_t(payload[2 * lane]) | uint64_t(payload[2 * lane + 1]) << 32;
        output.lane_status[lane] = (lane_status[lane / 8] >> (4 * (lane % 8))) & 15u;
    }
    output.sequence = unsigned(sequence) & 1023u;
    output.metaframe = unsigned(metaframe) & 1023u;
    return session.scoreboard->column(output);
}

int receiver_edge(int core_reset_n, int side_up, int word_valid, const svBitVecVal *words, int link_enable,
                  int checked_lanes)
{
    if (!ready())
        return 1;
    bool up[2] = {(side_up & 1) != 0, (side_up & 2) != 0};
    bool valid[2] = {(word_valid & 1) != 0, (word_valid & 2) != 0};
    uint16_t lane_words[2][8];
    for (int lane = 0; lane < 16; ++lane)
        lane_words[lane / 8][lane % 8] = uint16_t(words[lane / 2] >> (16 * (lane % 2)));
    return session.edge(core_reset_n == 0, up, valid, lane_words, unsigned(link_enable) & 0xFFFFu,
                        unsigned(checked_lanes) & 0xFFFFu);
}

void farend_lane_lag(int lane, int bits)
{
    if (ready() && bits >= 0)
        session.set_lane_lag(lane, unsigned(bits));
}

void testbench_training_done(int lanes)
{
    if (ready())
        session.scoreboard->training_done(unsigned(lanes) & 0xFFFFu);
}

void testbench_training_failed(int lanes)
{
    if (ready())
        session.scoreboard->training_failed(unsigned(lanes) & 0xFFFFu);
}

double farend_lane_delay_ps(int lane)
{
    return ready() && lane >= 0 && lane < 16 ? session.scenario.lane_delay_ps[lane] : -1.0;
}

int farend_lane_eye_none(int lane)
{
    return ready() && lane >= 0 && lane < 16 && session.scenario.eye_none[lane] ? 1 : 0;
}

int farend_sweep_actions(void)
{
    return ready() ? int(session.scenario.sweep_events.size()) : 0;
}

void farend_sweep_action(int index, int *side, int *tap, int *lane, int *reset, int *line)
{
    *side = *tap = *lane = *reset = *line = -1;
    if (!ready() || index < 0 || size_t(index) >= session.scenario.sweep_events.size())
        return;
    const bilge::ScenarioEvent &event = session.scenario.sweep_events[size_t(index)];
    *side = event.sweep_side;
    *tap = event.sweep_tap;
    *line = event.line;
    if (event.action == bilge::Action::Reset)
        *reset = event.side + 1;
    else if (event.action != bilge::Action::Stop)
        *lane = event.lane;
}

int farend_sweep_after(int index, int *sweep)
{
    *sweep = 0;
    if (!ready() || index < 0 || size_t(index) >= session.scenario.sweep_events.size())
        return -1;
    const bilge::ScenarioEvent &event = session.scenario.sweep_events[size_t(index)];
    *sweep = event.sweep_number;
    return event.sweep_after;
}

long long farend_sweep_fire(int index)
{
    if (!ready() || index < 0 || size_t(index) >= session.scenario.sweep_events.size())
        return -1;
    const bilge::ScenarioEvent &event = session.scenario.sweep_events[size_t(index)];
    if (event.action == bilge::Action::Reset)
        return (long long)session.farend->columns_sent();
    return (long long)session.farend->inject(event);
}

void testbench_outage(int lanes)
{
    if (ready())
        session.outage(unsigned(lanes) & 0xFFFFu);
}

long long scoreboard_lane_flips(int logical)
{
    return ready() ? (long long)session.scoreboard->lane_flips(logical) : 0;
}

int scoreboard_lane_vouched(int logical)
{
    return ready() && session.scoreboard->lane_vouched(logical) ? 1 : 0;
}

int scoreboard_finish(void)
{
    if (!ready())
        return 1;
    session.scoreboard->finish();
    std::string fills;
    for (unsigned fill : session.receiver->skip_fills())
        fills += " " + std::to_string(fill);
    std::printf("reference receiver: fill at each skip decision:%s\n", fills.empty() ? " none" : fills.c_str());
    std::string relocks;
    for (uint64_t columns : session.scoreboard->relock_columns())
        relocks += " " + std::to_string(columns);
    std::printf("scoreboard: relock columns of every lane that came back:%s\n", relocks.empty() ? " none" : relocks.c_str());
    std::printf("scoreboard: %llu columns, %llu payload words checked, %llu violations\n",
                (unsigned long long)session.scoreboard->columns(),
                (unsigned long long)session.scoreboard->payload_checks(),
                (unsigned long long)session.scoreboard->violations());
    return int(session.scoreboard->violations());
}

int farend_training_request(int index, long long *column, int *kind, int *sides, int *lane, int *tap, int *refused)
{
    if (!ready() || index < 0 || size_t(index) >= session.scenario.training_requests.size())
        return 0;
    const bilge::TrainingRequest &request = session.scenario.training_requests[size_t(index)];
    *column = (long long)request.column;
    *kind = request.kind == bilge::TrainingRequest::Retrain ? 0 : 1;
    *sides = int(request.sides);
    *lane = request.lane;
    *tap = int(request.tap);
    *refused = request.refused ? 1 : 0;
    return 1;
}

int farend_training_expectation(int index, int *side, int *state, int *partial, int *abandoned, int *sweeps)
{
    if (!ready() || index < 0 || size_t(index) >= session.scenario.training_expectations.size())
        return 0;
    const bilge::TrainingExpectation &expectation = session.scenario.training_expectations[size_t(index)];
    *side = expectation.side;
    *state = int(expectation.state);
    *partial = expectation.partial ? 1 : 0;
    *abandoned = expectation.abandoned ? 1 : 0;
    *sweeps = int(expectation.sweeps);
    return 1;
}

int farend_widen_when_trained(int side)
{
    return ready() && side >= 0 && side < 2 && session.scenario.widen_when_trained[side] ? 1 : 0;
}

void farend_host_narrow(int side)
{
    if (ready() && side >= 0 && side < 2)
        session.farend->transmitter().narrow_off(side);
}

void farend_host_widen(void)
{
    // The transmitter runs one column ahead of the wire.
    if (ready())
        session.farend->transmitter().widen_from(session.farend->columns_sent() + 4096 + 1);
}

long long expected_counter(int lane, int counter)
{
    if (!ready() || lane < 0 || lane > 15 || counter < 0 || counter >= bilge::COUNTERS)
        return -1;
    return (long long)session.receiver->counter(lane, counter);
}

long long expected_link_counter(int which)
{
    if (!ready() || which < 0 || which >= bilge::LINK_COUNTERS)
        return -1;
    return (long long)session.receiver->link_counter(which);
}

} // extern "C"
