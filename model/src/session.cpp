#include "bilge/session.h"

#include <cstdio>

namespace bilge {

bool Session::open(const std::string &path, std::string &error, bool standalone, uint64_t delay_metaframes)
{
    scoreboard.reset();
    receiver.reset();
    farend.reset();
    if (!load_scenario(path, scenario, error))
        return false;
    uint64_t delay = delay_metaframes * COLUMNS_PER_METAFRAME;
    scenario.end_column += delay;
    for (ScenarioEvent &event : scenario.events)
        event.column += delay;
    for (TrainingRequest &request : scenario.training_requests)
        request.column += delay;
    standalone_ = standalone;
    farend.reset(new FarEnd(scenario));
    receiver.reset(new Receiver());
    scoreboard.reset(new Scoreboard(*farend, standalone ? "reference receiver" : "RTL"));
    scoreboard->reference = receiver.get();
    if (!standalone)
        scoreboard->await_training();
    for (SideCapture &capture : capture_)
        capture = SideCapture();
    next_edge_ps_ = scenario.receiver_phase_ps;
    return true;
}

unsigned Session::next_bits(int side)
{
    bool running = farend->side_running(side);
    unsigned bits = farend->next_bits(side);
    if (running) {
        SideCapture &capture = capture_[side];
        capture.bits[capture.sent % SideCapture::RING] = uint8_t(bits);
        capture.time_ps[capture.sent % SideCapture::RING] = farend->time_ps();
        ++capture.sent;
    }
    if (standalone_)
        standalone_edges();
    return bits;
}

void Session::set_lane_lag(int lane, unsigned bits)
{
    if (lane < 0 || lane > 15 || bits >= SideCapture::RING / 2)
        return;
    int side = lane / 8;
    lane_lag_[side][lane % 8] = bits;
    most_lag_[side] = 0;
    for (unsigned lag : lane_lag_[side])
        most_lag_[side] = lag > most_lag_[side] ? lag : most_lag_[side];
}

unsigned Session::lane_bit(int side, uint64_t position, int lane) const
{
    const SideCapture &capture = capture_[side];
    return (capture.bits[(position - lane_lag_[side][lane]) % SideCapture::RING] >> lane) & 1u;
}

// The first word after a side comes up is found in the far end's recent bits, and every
// later word must follow it bit for bit on its checked lanes.
bool Session::find_word(int side, const uint16_t word[8], unsigned checked)
{
    SideCapture &capture = capture_[side];
    if (capture.sent < 16 || checked == 0)
        return false;
    uint64_t oldest = capture.sent > 4096 ? capture.sent - 4096 : 0;
    oldest = oldest > most_lag_[side] ? oldest : most_lag_[side];
    if (capture.sent < oldest + 16)
        return false;
    for (uint64_t start = capture.sent - 16;; --start) {
        bool match = true;
        for (unsigned bit = 0; bit < 16 && match; ++bit)
            for (int lane = 0; lane < 8 && match; ++lane)
                match = !((checked >> lane) & 1u) || lane_bit(side, start + bit, lane) == ((word[lane] >> bit) & 1u);
        if (match) {
            capture.position = start;
            capture.aligned = true;
            return true;
        }
        if (start == oldest)
            return false;
    }
}

// The receiver takes the capture word as the RTL saw it, so that a lane on a transition locks or
// fails exactly as the RTL's does. The word's position in the far end's bits runs on through words
// with no checked lane.
bool Session::take_word(int side, const uint16_t word[8], unsigned checked)
{
    SideCapture &capture = capture_[side];
    if (!capture.aligned) {
        if (checked != 0 && !find_word(side, word, checked))
            return false;
    } else {
        bool good = capture.position + 16 <= capture.sent && capture.position >= most_lag_[side];
        for (int lane = 0; lane < 8 && good; ++lane)
            for (unsigned bit = 0; bit < 16 && good && ((checked >> lane) & 1u); ++bit)
                good = lane_bit(side, capture.position + bit, lane) == ((word[lane] >> bit) & 1u);
        if (!good) {
            if (!find_word(side, word, checked))
                return false;
            capture_errors_.push_back(std::string(side ? "right" : "left") + " capture word out of step with the far end");
        }
    }
    if (capture.aligned)
        capture.position += 16;
    return true;
}

int Session::edge(bool core_reset, const bool side_up[2], const bool word_valid[2], const uint16_t words[2][8],
                  unsigned link_enable, unsigned checked_lanes)
{
    if (core_reset) {
        if (!in_reset_)
            receiver->reset();
        in_reset_ = true;
        for (SideCapture &capture : capture_)
            capture.aligned = false;
        return 0;
    }
    in_reset_ = false;
    int errors = 0;
    for (int side = 0; side < 2; ++side) {
        if (!side_up[side])
            capture_[side].aligned = false;
        if (!word_valid[side])
            continue;
        if (!take_word(side, words[side], (checked_lanes >> (8 * side)) & 0xFFu))
            capture_errors_.push_back(std::string(side ? "right" : "left")
                                      + " capture word not found in the far end's bits");
        receiver->word(side, words[side]);
    }
    for (const std::string &text : capture_errors_) {
        std::printf("reference receiver: %s\n", text.c_str());
        ++errors;
    }
    capture_errors_.clear();
    if (receiver->edge(side_up, link_enable) && standalone_)
        scoreboard->column(receiver->output());
    return errors;
}

void Session::outage(unsigned lanes)
{
    scoreboard->outage(lanes);
}

// Capture sides as the RTL builds them: a word of 16 bits a lane reaches the core a fixed
// time after its last bit, and a side whose clock returns comes up RESTART_PS later.
void Session::standalone_edges()
{
    while (farend->time_ps() >= next_edge_ps_) {
        double now = next_edge_ps_;
        next_edge_ps_ += CORE_PERIOD_PS;
        bool up[2], valid[2] = {false, false};
        uint16_t words[2][8] = {};
        for (int side = 0; side < 2; ++side) {
            bool running = farend->side_running(side);
            if (running && !was_running_[side])
                side_back_ps_[side] = now;
            was_running_[side] = running;
            up[side] = running && (side_back_ps_[side] == 0 || now >= side_back_ps_[side] + RESTART_PS);
            SideCapture &capture = capture_[side];
            if (up[side] && !side_up_[side]) {
                capture.position = capture.sent;
                capture.aligned = true;
            }
            side_up_[side] = up[side];
            if (up[side] && capture.position + 16 <= capture.sent
                && capture.time_ps[(capture.position + 15) % SideCapture::RING] + CAPTURE_LATENCY_PS <= now) {
                valid[side] = true;
                for (int lane = 0; lane < 8; ++lane)
                    for (unsigned bit = 0; bit < 16; ++bit)
                        words[side][lane] |= uint16_t(
                            ((capture.bits[(capture.position + bit) % SideCapture::RING] >> lane) & 1u) << bit);
            }
        }
        edge(false, up, valid, words);
    }
}

} // namespace bilge
