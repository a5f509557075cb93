#include <algorithm>

#include "tpc.h"

namespace tpc {

// CRC-8, POLYNOMIAL 0x07, MSB FIRST
uint8_t crc8_word(uint8_t crc, uint16_t word) {
  for (int bit = 11; bit >= 0; --bit) {
    int feedback = ((crc >> 7) ^ (word >> bit)) & 1;
    crc = static_cast<uint8_t>(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

// LINK RECEIVER
void LinkReceiver::lose_lock(std::vector<Entry>& out) {
  locked_ = false;
  in_frame_ = false;
  idle_run_ = 0;
  ++counters.lock_losses;
  out.push_back({true, MARKER_LOCK_LOST});
}

void LinkReceiver::push(uint16_t word, std::vector<Entry>& out) {
  word &= 0xFFF;

  // hunt for four idles in a row
  if (!locked_) {
    idle_run_ = word == WORD_IDLE ? idle_run_ + 1 : 0;
    if (idle_run_ == LOCK_IDLES) {
      locked_ = true;
      crc_failures_ = 0;
      out.push_back({true, MARKER_LOCK_ACQUIRED});
    }
    return;
  }

  // between frames
  if (!in_frame_) {
    if (word == WORD_IDLE) return;
    if (word != WORD_SOF) {
      lose_lock(out);
      return;
    }
    in_frame_ = true;
    frame_words_ = 1;
    frame_.clear();
    crc_ = crc8_word(0xFF, word);
    return;
  }

  // inside a frame
  ++frame_words_;
  if ((word >> 10) == 0) {
    if ((word >> 8) != 0x2) {
      lose_lock(out);
      return;
    }
    in_frame_ = false;
    ++counters.frames;
    if ((word & 0xFF) == crc_) {
      crc_failures_ = 0;
      for (uint16_t data : frame_) out.push_back({false, data});
      return;
    }
    ++counters.crc_errors;
    out.push_back({true, MARKER_FRAME_DROPPED});
    if (++crc_failures_ == LOCK_CRC_FAILURES) lose_lock(out);
    return;
  }
  if (frame_words_ == FRAME_MAX_WORDS) {
    lose_lock(out);
    return;
  }
  frame_.push_back(word);
  crc_ = crc8_word(crc_, word);
}

// DECODER
void Decoder::format_error() {
  ++format_errors;
  flags_ |= 1u << FLAG_FORMAT;
  state_ = RESYNC;
}

void Decoder::close_fragment(std::vector<Item>& out) {
  Item item{ITEM_EVENT_END};
  item.flags = flags_;
  out.push_back(item);
  state_ = IDLE;
}

void Decoder::push(const Entry& entry, std::vector<Item>& out) {
  bool in_fragment = state_ == FRAGMENT || state_ == RESYNC;

  // markers
  if (entry.marker) {
    int flag = entry.value == MARKER_FRAME_DROPPED ? FLAG_CRC
               : entry.value == MARKER_LOCK_LOST   ? FLAG_LOCK_LOST
               : entry.value == MARKER_TRUNCATED   ? FLAG_HIGH_WATER
                                                   : -1;
    if (flag < 0) return;
    if (in_fragment) {
      flags_ |= 1u << flag;
      state_ = RESYNC;
    } else if (state_ == HEADER) {
      state_ = IDLE;
    }
    return;
  }

  int word = entry.value & 0xFFF;
  int type = word >> 10;
  int payload = word & 0x3FF;
  bool event_header = type == 2 && (payload >> 8) == 0;
  bool trailer = type == 2 && (payload >> 8) == 1;
  bool pad_header = type == 2 && (payload >> 9) == 1;

  // event header
  if (event_header) {
    if (state_ == HEADER) {
      event_ = (event_ << 8) | (payload & 0xFF);
      if (++header_words_ < 3) return;
      Item item{ITEM_EVENT_START};
      item.event = event_;
      out.push_back(item);
      state_ = FRAGMENT;
      flags_ = 0;
      previous_key_ = -1;
      in_pad_ = false;
      in_sequence_ = false;
      return;
    }
    if (in_fragment) {
      format_error();
      close_fragment(out);
    }
    state_ = HEADER;
    header_words_ = 1;
    event_ = payload & 0xFF;
    return;
  }

  // words outside a fragment
  if (state_ == HEADER) {
    ++format_errors;
    state_ = STRAY;
    return;
  }
  if (state_ == IDLE) {
    ++format_errors;
    state_ = STRAY;
    return;
  }
  if (state_ == STRAY) return;

  // trailer
  if (trailer) {
    if (payload & 0xFF) flags_ |= 1u << FLAG_FRONT_END;
    close_fragment(out);
    return;
  }

  // pad header, also the resynchronisation point
  if (pad_header) {
    int channel = payload & 0x1FF;
    const TableEntry& entry_of_pad = table_[channel];
    int key = (entry_of_pad.row << 8) | entry_of_pad.pad;
    if (key <= previous_key_) {
      if (state_ != RESYNC) format_error();
      return;
    }
    previous_key_ = key;
    pad_entry_ = entry_of_pad;
    state_ = FRAGMENT;
    in_pad_ = true;
    in_sequence_ = false;
    last_bin_ = -1;
    Item item{ITEM_PAD};
    item.row = entry_of_pad.row;
    item.pad = entry_of_pad.pad;
    item.channel = channel;
    out.push_back(item);
    return;
  }
  if (state_ == RESYNC) return;

  // sequence header
  if (type == 3) {
    if (!in_pad_ || payload <= last_bin_) {
      format_error();
      return;
    }
    in_sequence_ = true;
    next_time_ = payload;
    last_bin_ = payload - 1;
    return;
  }

  // sample
  if (type == 1) {
    if (!in_sequence_ || next_time_ > 1023) {
      format_error();
      return;
    }
    int time = next_time_++;
    last_bin_ = time;
    int difference = payload - pad_entry_.pedestal;
    if (difference <= 0) return;
    int charge = std::min<int64_t>(1023, (int64_t(difference) * pad_entry_.gain) >> 10);
    if (charge == 0) return;
    Item item{ITEM_SAMPLE};
    item.time = time;
    item.charge = charge;
    item.saturated = payload == 1023;
    out.push_back(item);
    return;
  }

  // a type-00 entry never leaves the receiver as data
  format_error();
}

}  // namespace tpc
