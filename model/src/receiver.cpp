#include "bilge/receiver.h"

#include <algorithm>

namespace bilge {

// Lane

LaneState LaneReceiver::state() const
{
    if (!locked_)
        return DOWN;
    return markers_confirmed_ && confirmed_ ? ALIGNED : LOCKED;
}

void LaneReceiver::clear()
{
    locked_ = false;
    good_ = window_ = invalid_ = 0;
    position_known_ = false;
    column_ = 0;
    have_reference_ = false;
    elapsed_ = damaged_run_ = 0;
    markers_confirmed_ = false;
    bip_.reset();
    bip_running_ = false;
    bip_blocks_ = 0;
    loaded_ = confirmed_ = false;
    seed_mismatches_ = 0;
    marker_lane = IDLE_LANE;
    marker_width = 0;
    confirmed_lane = confirmed_width = 0;
}

void LaneReceiver::disable()
{
    clear();
    polarity_ = false;
    shift_ = 0;
    count_ = 0;
    drop_next_ = false;
    delivered = false;
}

void LaneReceiver::push_bit(unsigned bit)
{
    if (drop_next_) {
        drop_next_ = false;
        return;
    }
    shift_ |= Bits67(bit & 1u) << count_;
    if (++count_ == BLOCK_BITS) {
        Bits67 block = shift_;
        shift_ = 0;
        count_ = 0;
        take_block(block);
    }
}

void LaneReceiver::take_block(Bits67 block)
{
    bool valid = block_sync_valid(block);

    // hunt
    if (!locked_) {
        if (!valid) {
            good_ = 0;
            drop_next_ = true;
        } else if (++good_ == 64) {
            locked_ = true;
            window_ = invalid_ = 0;
        }
        return;
    }

    // locked, windows of 64 blocks
    ++window_;
    if (!valid) {
        counters[SYNC_ERRORS] += counting;
        if (++invalid_ >= 16) {
            counters[LOCK_LOSSES] += counting;
            clear();
            drop_next_ = true;
            return;
        }
    }
    bool window_end = window_ == 64;
    deliver(block);
    if (window_end)
        window_ = invalid_ = 0;
}

void LaneReceiver::deliver(Bits67 block)
{
    bool sync_valid = block_sync_valid(block);
    bool control = sync_valid && block_is_control(block) != polarity_;
    uint64_t plain = block_plain_payload(block);
    if (position_known_)
        column_ = (column_ + 1) % COLUMNS_PER_METAFRAME;

    MarkerFields marker{};
    bool marker_fields = decode_marker(plain, marker);

    // a marker with data sync: P and N are swapped, and the block is the marker it looks like
    bool swap = !markers_confirmed_ && sync_valid && !control && marker_fields && (plain >> 58) == 0;
    if (swap) {
        polarity_ = !polarity_;
        control = true;
        loaded_ = confirmed_ = false;
        seed_mismatches_ = 0;
    }
    bool is_marker = control && marker_fields;
    bool expected = position_known_ && column_ == 0;

    // BIP over the raw blocks
    if (is_marker || expected) {
        if (is_marker && expected && bip_running_ && bip_blocks_ == COLUMNS_PER_METAFRAME) {
            if (counting) {
                ++counters[MARKERS_CHECKED];
                counters[BIP_ERRORS] += unsigned(__builtin_popcount(unsigned(marker.bip ^ bip_.value())));
            }
        }
        bip_.reset();
        bip_blocks_ = 0;
        bip_running_ = true;
    }
    if (bip_running_) {
        bip_.add(block);
        ++bip_blocks_;
    }

    // marker tracking
    if (expected) {
        ++elapsed_;
        if (is_marker) {
            bool agrees = have_reference_ && elapsed_ <= 2 && marker.lane == reference_lane_
                && marker.width_code == reference_width_
                && marker.sequence == (reference_sequence_ + elapsed_) % 1024;
            if (agrees || !markers_confirmed_) {
                confirmed_lane = marker.lane;
                confirmed_width = marker.width_code;
            }
            if (agrees)
                markers_confirmed_ = true;
            damaged_run_ = 0;
        } else {
            counters[MARKER_ERRORS] += counting;
            if (++damaged_run_ >= 2)
                markers_confirmed_ = false;
        }
    } else if (is_marker) {
        position_known_ = true;
        column_ = 0;
        markers_confirmed_ = false;
        damaged_run_ = 0;
        confirmed_lane = marker.lane;
        confirmed_width = marker.width_code;
    }
    marker_seen = is_marker;
    if (is_marker) {
        have_reference_ = true;
        reference_lane_ = marker.lane;
        reference_width_ = marker.width_code;
        reference_sequence_ = marker.sequence;
        elapsed_ = 0;
        marker_sequence = marker.sequence;
        marker_lane = marker.lane;
        marker_width = marker.width_code;
    }

    // descrambler
    bool data_position = position_known_ ? column_ >= 4 : !control;
    uint64_t sequence_bits = 0;
    if (data_position && loaded_)
        sequence_bits = scrambler_.next64();

    // taken only in column 1, because a swapped lane reads data as control until it finds a marker
    bool seed_valid = control && (plain & 0x3F) == TYPE_SEED && (plain >> 6) != 0;
    if (seed_valid && position_known_ && column_ == 1) {
        uint64_t state = plain >> 6;
        if (!loaded_) {
            scrambler_ = Scrambler(state);
            loaded_ = true;
            confirmed_ = false;
            seed_mismatches_ = 0;
        } else if (state == scrambler_.state()) {
            confirmed_ = true;
            seed_mismatches_ = 0;
        } else {
            counters[SEED_ERRORS] += counting;
            if (++seed_mismatches_ >= 2) {
                scrambler_ = Scrambler(state);
                confirmed_ = false;
                seed_mismatches_ = 0;
            }
        }
    }

    // FIFO entry
    entry = LaneEntry();
    entry.control = control;
    entry.payload = data_position && !control ? plain ^ sequence_bits : plain;
    if (control) {
        StatusFields status;
        unsigned type = unsigned(plain & 0x3F);
        if (is_marker) {
            entry.ordered_set = true;
            entry.kind = 0;
        } else if (seed_valid) {
            entry.ordered_set = true;
            entry.kind = 1;
        } else if (type == TYPE_STATUS && decode_status(plain, status)) {
            entry.ordered_set = true;
            entry.kind = 2;
        } else if (type == TYPE_SKIP) {
            entry.ordered_set = true;
            entry.kind = 3;
        }
    }
    entry.error = !sync_valid || (control && !entry.ordered_set) || (!control && !confirmed_);
    entry.aligned = state() == ALIGNED;
    delivered = true;
}

// Deskew and mapping

Receiver::Receiver()
{
    for (int lane = 0; lane < 16; ++lane) {
        fifo_[lane].resize(DEPTH);
        number_[lane] = IDLE_LANE;
    }
    recent_.resize(64);
}

void Receiver::reset()
{
    *this = Receiver();
}

uint64_t Receiver::counter(int lane, int which) const
{
    if (which == MAP_MISMATCHES)
        return map_mismatches_[lane];
    if (which == MISSING_BLOCKS)
        return missing_[lane];
    return lanes_[lane].counters[which];
}

void Receiver::word(int side, const uint16_t bits[8])
{
    Word word{edges_, side, {}};
    for (int lane = 0; lane < 8; ++lane)
        word.bits[lane] = bits[lane];
    words_.push_back(word);
}

bool Receiver::edge(const bool side_up[2], unsigned link_enable)
{
    link_enable_ = link_enable & 0xFFFFu;
    for (int lane = 0; lane < 16; ++lane)
        lanes_[lane].counting = linked(lane);

    // lane enables
    for (int side = 0; side < 2; ++side) {
        if (side_up[side] == side_up_[side])
            continue;
        side_up_[side] = side_up[side];
        if (side_up[side])
            continue;
        for (int lane = side * 8; lane < side * 8 + 8; ++lane) {
            lanes_[lane].disable();
            marker_recorded_[lane] = false;
        }
        for (auto word = words_.begin(); word != words_.end();)
            word = word->side == side ? words_.erase(word) : word + 1;
    }

    // words whose blocks are written by now
    size_t taken = 0;
    for (; taken < words_.size() && words_[taken].edge + WORD_LATENCY <= edges_; ++taken) {
        const Word &word = words_[taken];
        for (int index = 0; index < 8; ++index) {
            int lane = word.side * 8 + index;
            LaneReceiver &receiver = lanes_[lane];
            for (unsigned bit = 0; bit < 16; ++bit) {
                receiver.push_bit(word.bits[index] >> bit);
                if (receiver.delivered) {
                    receiver.delivered = false;
                    write_block(lane);
                }
            }
        }
    }
    words_.erase(words_.begin(), words_.begin() + long(taken));
    for (int lane = 0; lane < 16; ++lane)
        if (lanes_[lane].state() == DOWN || !linked(lane))
            marker_recorded_[lane] = false;

    bool due = edges_ % SLOT_CYCLES == SNAPSHOT_PHASE;
    if (due)
        slot();
    ++edges_;
    return due;
}

void Receiver::write_block(int lane)
{
    const LaneReceiver &receiver = lanes_[lane];
    fifo_[lane][written_[lane] % DEPTH] = receiver.entry;
    if (receiver.marker_seen && linked(lane)) {
        marker_recorded_[lane] = true;
        marker_address_[lane] = written_[lane];
        recorded_sequence_[lane] = receiver.marker_sequence;
    }
    ++written_[lane];
}

// A lane that leaves because its link enable fell counts no missing block
void Receiver::leave(int lane)
{
    if (!joined_[lane])
        return;
    missing_[lane] += linked(lane);
    release(lane);
}

void Receiver::release(int lane)
{
    joined_[lane] = false;
    pending_[lane].valid = false;
    doubt_[lane].valid = false;
}

const ColumnOutput *Receiver::recent(unsigned metaframe, unsigned sequence) const
{
    for (const ColumnOutput &output : recent_)
        if (output.valid && output.metaframe == metaframe && output.sequence == sequence)
            return &output;
    return nullptr;
}

// Start at the marker of the lowest-numbered lane that has written START_FILL blocks from it
bool Receiver::start_link()
{
    int first = -1;
    for (int lane = 0; lane < 16 && first < 0; ++lane) {
        uint64_t since = written_[lane] - marker_address_[lane];
        if (ready(lane) && marker_recorded_[lane] && since >= START_FILL && since <= FILL_LIMIT)
            first = lane;
    }
    if (first < 0)
        return false;

    metaframe_ = recorded_sequence_[first];
    column_ = 0;
    repeat_pending_ = false;
    link_pending_.valid = false;
    bool width_taken = false;
    for (int lane = 0; lane < 16; ++lane) {
        if (!joinable(lane) || !confirmed_marker(lane))
            continue;
        if (!width_taken)
            width_code_ = lanes_[lane].marker_width;
        width_taken = true;
    }
    join_lanes();
    return true;
}

// A lane joins on its own marker unless its number inside the width is held by a mapped lane
// or claimed by another joining lane.
bool Receiver::joinable(int lane) const
{
    return !joined_[lane] && ready(lane) && marker_recorded_[lane] && recorded_sequence_[lane] == metaframe_
        && written_[lane] - marker_address_[lane] <= FILL_LIMIT;
}

// A double bit error can make the join marker valid and wrong, so it must repeat the confirmed fields
bool Receiver::confirmed_marker(int lane) const
{
    const LaneReceiver &receiver = lanes_[lane];
    return receiver.marker_lane == receiver.confirmed_lane && receiver.marker_width == receiver.confirmed_width;
}

void Receiver::join_lanes()
{
    unsigned lanes = width_lanes(width_code_);
    unsigned claims[16] = {};
    for (int lane = 0; lane < 16; ++lane)
        if (joinable(lane) && confirmed_marker(lane) && lanes_[lane].marker_lane < 16)
            ++claims[lanes_[lane].marker_lane];

    bool joining[16] = {};
    for (int lane = 0; lane < 16; ++lane) {
        if (!joinable(lane))
            continue;
        if (!confirmed_marker(lane)) {
            map_mismatches_[lane] += linked(lane);
            continue;
        }
        unsigned number = lanes_[lane].marker_lane;
        bool held = false;
        for (int other = 0; other < 16; ++other)
            if (joined_[other] && number_[other] == number)
                held = true;
        if (number < lanes && (held || claims[number] > 1)) {
            map_mismatches_[lane] += linked(lane);
            continue;
        }
        joining[lane] = true;
    }

    for (int lane = 0; lane < 16; ++lane) {
        if (!joining[lane])
            continue;
        joined_[lane] = true;
        number_[lane] = lanes_[lane].marker_lane;
        read_[lane] = marker_address_[lane];
        pending_[lane].valid = false;
        doubt_[lane].valid = false;
    }
}

void Receiver::alignment_column()
{
    int leader = -1;
    for (int lane = 0; lane < 16; ++lane)
        if (joined_[lane] && pending_[lane].valid && pending_[lane].target == metaframe_) {
            leader = lane;
            break;
        }
    bool link_due = link_pending_.valid && link_pending_.target == metaframe_;

    if (leader >= 0 || link_due) {
        width_code_ = leader >= 0 ? pending_[leader].width_code : link_pending_.width_code;
        ++link_counters_[WIDTH_CHANGES];
        for (int lane = 0; lane < 16; ++lane) {
            doubt_[lane].valid = false;
            if (!joined_[lane])
                continue;
            const LaneEntry &entry = fifo_[lane][read_[lane] % DEPTH];
            if (pending_[lane].valid && pending_[lane].target == metaframe_)
                number_[lane] = pending_[lane].lane;
            else if (entry.control && entry.ordered_set && entry.kind == 0)
                number_[lane] = unsigned(entry.payload >> 6) & 31u;
            else
                release(lane);
        }
        if (link_due)
            link_pending_.valid = false;
    } else {
        // a valid marker that repeats the previous disagreement is followed, width included
        bool follows[16] = {};
        unsigned number[16] = {}, width_code[16] = {};
        for (int lane = 0; lane < 16; ++lane) {
            if (!joined_[lane])
                continue;
            const LaneEntry &entry = fifo_[lane][read_[lane] % DEPTH];
            bool marker = entry.control && entry.ordered_set && entry.kind == 0;
            number[lane] = unsigned(entry.payload >> 6) & 31u;
            width_code[lane] = unsigned(entry.payload >> 16) & 7u;
            bool agree = marker && number[lane] == number_[lane] && width_code[lane] == width_code_;
            if (!agree)
                map_mismatches_[lane] += linked(lane);
            if (!marker)
                continue;
            Doubt &doubt = doubt_[lane];
            if (agree)
                doubt.valid = false;
            else if (doubt.valid && doubt.lane == number[lane] && doubt.width_code == width_code[lane])
                follows[lane] = true;
            else
                doubt = {true, number[lane], width_code[lane]};
        }

        // refused when a lane that does not follow keeps the number or two followers claim it
        uint32_t kept = 0, claimed_once = 0, claimed_twice = 0;
        for (int lane = 0; lane < 16; ++lane) {
            if (joined_[lane] && !follows[lane] && number_[lane] < 16)
                kept |= 1u << number_[lane];
            if (follows[lane] && number[lane] < 16) {
                claimed_twice |= claimed_once & (1u << number[lane]);
                claimed_once |= 1u << number[lane];
            }
        }
        bool refused[16] = {};
        uint32_t moved = 0;
        for (int lane = 0; lane < 16; ++lane) {
            refused[lane] = follows[lane] && number[lane] < 16 && (((kept | claimed_twice) >> number[lane]) & 1u);
            if (follows[lane] && !refused[lane] && number[lane] < 16)
                moved |= 1u << number[lane];
        }

        // a refused lane keeps its number and its doubt, or leaves when another lane takes the number
        int follower = -1;
        for (int lane = 0; lane < 16; ++lane) {
            if (!follows[lane])
                continue;
            if (!refused[lane]) {
                number_[lane] = number[lane];
                doubt_[lane].valid = false;
                if (follower < 0)
                    follower = lane;
            } else if (number_[lane] < 16 && ((moved >> number_[lane]) & 1u)) {
                release(lane);
            }
        }
        if (follower >= 0)
            width_code_ = width_code[follower];
    }

    // drop announcements that are due or stale
    for (Pending &pending : pending_)
        if (pending.valid && ((pending.target - metaframe_) & 1023u) > 3)
            pending.valid = false;
    for (Pending &pending : pending_)
        if (pending.valid && pending.target == metaframe_)
            pending.valid = false;

    // no join at a change, because the numbers it would be checked against are changing
    if (leader < 0 && !link_due)
        join_lanes();
}

// One read decision. read_ holds the FIFO address of the column read last, so the fill
// of a lane is the number of its blocks written but not yet read.
void Receiver::slot()
{
    // the column decided one slot ago reaches the output now
    if (counted_pending_)
        ++link_counters_[LINK_COLUMNS];
    counted_pending_ = false;

    output_ = ColumnOutput();
    bool started = false;
    if (!running_)
        running_ = started = start_link();

    if (running_ && !started) {
        // next column and how far the read pointers move
        unsigned advance = 1;
        unsigned next = column_ + 1;
        if (repeat_pending_) {
            advance = 0;
            next = column_;
            repeat_pending_ = false;
        } else if (column_ == 2) {
            bool high = false, any = false, all_low = true;
            unsigned largest = 0;
            for (int lane = 0; lane < 16; ++lane) {
                uint64_t level = fill(lane);
                if (!joined_[lane] || level == 0 || level > FILL_LIMIT)
                    continue;
                any = true;
                high = high || level > FILL_HIGH;
                all_low = all_low && level < FILL_LOW;
                largest = std::max(largest, unsigned(level));
            }
            if (any)
                skip_fills_.push_back(largest);
            if (high) {
                advance = 2;
                next = 4;
            } else if (any && all_low) {
                repeat_pending_ = true;
            }
        }

        // lanes whose next block is not there leave
        bool staying_any = false;
        for (int lane = 0; lane < 16; ++lane) {
            if (!joined_[lane])
                continue;
            uint64_t level = fill(lane);
            bool available = advance == 0 ? level <= FILL_LIMIT - 1
                           : advance == 1 ? level != 0 && level <= FILL_LIMIT
                                          : level >= 2 && level <= FILL_LIMIT + 1;
            if (!available || !ready(lane))
                leave(lane);
            else
                staying_any = true;
        }
        if (staying_any && advance == 2)
            ++link_counters_[SKIPS_DELETED];
        if (staying_any && repeat_pending_)
            ++link_counters_[SKIPS_REPEATED];
        if (!staying_any)
            repeat_pending_ = false;
        for (int lane = 0; lane < 16; ++lane)
            if (joined_[lane])
                read_[lane] += advance;

        if (next >= COLUMNS_PER_METAFRAME) {
            next = 0;
            metaframe_ = (metaframe_ + 1) & 1023u;
        }
        column_ = next;
        if (column_ == 0)
            alignment_column();
    }

    {
        bool any = false;
        for (int lane = 0; lane < 16; ++lane)
            any = any || joined_[lane];
        if (!any) {
            running_ = false;
            link_pending_.valid = false;
        }
    }

    if (running_) {
        counted_pending_ = true;
        output_.valid = true;
        output_.kind = column_ < 3 ? KIND_ORDERED_SET : column_ == 3 ? KIND_SKIP : KIND_DATA;
        output_.width_code = width_code_;
        output_.sequence = column_;
        output_.metaframe = metaframe_;
        unsigned lanes = width_lanes(width_code_);
        bool status_taken = false;
        for (int lane = 0; lane < 16; ++lane) {
            if (!joined_[lane])
                continue;
            const LaneEntry &entry = fifo_[lane][read_[lane] % DEPTH];
            unsigned number = number_[lane];
            if (number < lanes) {
                output_.lane_valid |= 1u << number;
                if (entry.control)
                    output_.lane_control |= 1u << number;
                output_.payload[number] = entry.payload;
            }
            if (column_ == 2 && entry.control) {
                StatusFields status;
                if (decode_status(entry.payload, status) && status.countdown >= 1) {
                    pending_[lane] = {true, (metaframe_ + status.countdown) & 1023u, status.width_code, status.lane};
                    if (!status_taken)
                        link_pending_ = pending_[lane];
                    status_taken = true;
                }
            }
            output_.lane_status[lane] = (entry.error ? 4u : 0u);
        }
        recent_[recent_next_++ % recent_.size()] = output_;
    }

    for (int lane = 0; lane < 16; ++lane)
        output_.lane_status[lane] |= unsigned(lanes_[lane].state()) | (joined_[lane] ? 0u : 8u);
}

} // namespace bilge
