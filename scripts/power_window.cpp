// Activity of the design over the power window, written as SAIF

#include <algorithm>
#include <cctype>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_syms.h"
#include "Venid_che_power_window.h"

namespace {

struct Net {
  std::string name;
  const uint8_t* data;
  size_t bytes;
  size_t offset;
  size_t first_bit;
  int width;
  int right;
  int step;
  bool scalar;
  uint64_t since;
};

bool bit_of(const uint8_t* bytes, int index) { return (bytes[index / 8] >> (index % 8)) & 1; }

class Activity {
 public:
  // collect every net of the scope whose name ends with the given suffix
  bool attach(VerilatedContext* context, const std::string& suffix) {
    const VerilatedScopeNameMap* scopes = context->scopeNameMap();
    for (const auto& entry : *scopes) {
      const std::string name = entry.first;
      if (name.size() < suffix.size() || name.compare(name.size() - suffix.size(), suffix.size(), suffix) != 0)
        continue;
      scope_name_ = name;
      const VerilatedVarNameMap* vars = entry.second->varsp();
      if (!vars) return false;
      for (const auto& item : *vars) {
        const VerilatedVar& var = item.second;
        if (var.isParam() || var.udims() != 0 || var.entSize() == 0) {
          skipped_++;
          continue;
        }
        Net net;
        net.name = item.first;
        if (net.name.size() > 1 && net.name.front() == '\\') net.name = net.name.substr(1, net.name.find(' ') - 1);
        net.data = static_cast<const uint8_t*>(var.datap());
        net.bytes = var.entSize();
        net.width = var.entBits();
        net.scalar = var.packedRanges().empty();
        net.right = net.scalar ? 0 : var.packedRanges().front().right();
        net.step = net.scalar ? 1 : (var.packedRanges().front().left() >= net.right ? 1 : -1);
        nets_.push_back(std::move(net));
      }
      break;
    }
    if (nets_.empty()) return false;

    // Nets are visited in the order of their storage, and the loop over them reads only the compact arrays
    // below, because it runs after every time step of the window.
    std::sort(nets_.begin(), nets_.end(), [](const Net& a, const Net& b) { return a.data < b.data; });
    size_t offset = 0;
    size_t bits = 0;
    for (size_t index = 0; index < nets_.size(); index++) {
      Net& net = nets_[index];
      net.offset = offset;
      net.first_bit = bits;
      offset += net.bytes;
      bits += net.width;
      if (net.bytes == 1) {
        byte_data_.push_back(net.data);
        byte_nets_.push_back(index);
      } else {
        wide_nets_.push_back(index);
      }
    }
    last_.assign(offset, 0);
    byte_last_.assign(byte_data_.size(), 0);
    high_.assign(bits, 0);
    toggles_.assign(bits, 0);
    return true;
  }

  void start(uint64_t now) {
    start_ = now;
    for (Net& net : nets_) {
      std::memcpy(&last_[net.offset], net.data, net.bytes);
      net.since = now;
    }
    for (size_t index = 0; index < byte_data_.size(); index++) byte_last_[index] = *byte_data_[index];
  }

  void sample(uint64_t now) {
    const size_t count = byte_data_.size();
    for (size_t index = 0; index < count; index++) {
      const uint8_t value = *byte_data_[index];
      if (value == byte_last_[index]) continue;
      byte_last_[index] = value;
      update(nets_[byte_nets_[index]], now);
    }
    for (size_t index : wide_nets_) {
      const Net& net = nets_[index];
      if (std::memcmp(&last_[net.offset], net.data, net.bytes) != 0) update(nets_[index], now);
    }
  }

  void finish(uint64_t now) {
    end_ = now;
    for (Net& net : nets_) {
      for (int bit = 0; bit < net.width; bit++) {
        if (bit_of(&last_[net.offset], bit)) high_[net.first_bit + bit] += now - net.since;
      }
      net.since = now;
    }
  }

  // SAIF escapes every character that is not part of a plain identifier
  static std::string escaped(const std::string& name) {
    std::string text;
    for (char c : name) {
      if (!(std::isalnum(static_cast<unsigned char>(c)) || c == '_')) text += '\\';
      text += c;
    }
    return text;
  }

  bool write(const std::string& path, const std::string& instance_path) const {
    std::ofstream out(path);
    if (!out) return false;
    const uint64_t duration = end_ - start_;
    out << "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n"
        << "(PROGRAM_NAME \"power_window\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION " << duration << ")\n";
    size_t depth = 0;
    size_t begin = 0;
    while (begin <= instance_path.size()) {
      size_t end = instance_path.find('/', begin);
      if (end == std::string::npos) end = instance_path.size();
      out << std::string(depth + 1, ' ') << "(INSTANCE " << instance_path.substr(begin, end - begin) << "\n";
      depth++;
      begin = end + 1;
    }
    out << std::string(depth + 1, ' ') << "(NET\n";
    for (const Net& net : nets_) {
      for (int bit = 0; bit < net.width; bit++) {
        std::string name = escaped(net.name);
        if (!net.scalar) name += "\\[" + std::to_string(net.right + bit * net.step) + "\\]";
        const uint64_t high = high_[net.first_bit + bit];
        out << std::string(depth + 2, ' ') << "(" << name << " (T0 " << duration - high << ") (T1 " << high
            << ") (TX 0) (TC " << toggles_[net.first_bit + bit] << "))\n";
      }
    }
    out << std::string(depth + 1, ' ') << ")\n";
    for (size_t level = depth; level > 0; level--) out << std::string(level, ' ') << ")\n";
    out << ")\n";
    return static_cast<bool>(out);
  }

  void summary() const {
    size_t toggling = 0;
    uint64_t toggles = 0;
    for (uint64_t count : toggles_) {
      toggling += count > 0;
      toggles += count;
    }
    std::printf("power window: %s, %zu nets (%zu skipped), %zu bits, %zu toggling, %llu toggles in %llu ps\n",
                scope_name_.c_str(), nets_.size(), skipped_, toggles_.size(), toggling,
                static_cast<unsigned long long>(toggles), static_cast<unsigned long long>(end_ - start_));
  }

 private:
  // count the bits of a net that changed, and the time its old value was high
  void update(Net& net, uint64_t now) {
    uint8_t* last = &last_[net.offset];
    for (int bit = 0; bit < net.width; bit++) {
      const bool before = bit_of(last, bit);
      if (before) high_[net.first_bit + bit] += now - net.since;
      if (before != bit_of(net.data, bit)) toggles_[net.first_bit + bit]++;
    }
    std::memcpy(last, net.data, net.bytes);
    net.since = now;
  }

  std::vector<Net> nets_;
  std::vector<const uint8_t*> byte_data_;
  std::vector<uint8_t> byte_last_;
  std::vector<size_t> byte_nets_;
  std::vector<size_t> wide_nets_;
  std::vector<uint8_t> last_;
  std::vector<uint64_t> high_;
  std::vector<uint64_t> toggles_;
  std::string scope_name_;
  size_t skipped_ = 0;
  uint64_t start_ = 0;
  uint64_t end_ = 0;
};

std::string plusarg(VerilatedContext* context, const std::string& key, const std::string& fallback) {
  const char* match = context->commandArgsPlusMatch((key + "=").c_str());
  if (!match || !*match) return fallback;
  return std::string(match).substr(key.size() + 2);
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Venid_che_power_window>(context.get(), "");
  const std::string saif = plusarg(context.get(), "saif", "activity.saif");

  // find the design under the testbench, as the SAIF names it
  Activity activity;
  if (!activity.attach(context.get(), "bench.dut")) {
    std::fprintf(stderr, "power window: no readable nets in the scope bench.dut\n");
    return 1;
  }

  // sample after every time step while the window is open
  bool sampling = false;
  bool done = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (!sampling && !done && top->window_open) {
      activity.start(now);
      sampling = true;
    } else if (sampling) {
      activity.sample(now);
      if (top->window_closed) {
        activity.finish(now);
        sampling = false;
        done = true;
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (!done) {
    std::fprintf(stderr, "power window: the run ended before the window closed\n");
    return 1;
  }
  activity.summary();
  if (!activity.write(saif, "enid_che_tb/dut")) {
    std::fprintf(stderr, "power window: %s not written\n", saif.c_str());
    return 1;
  }
  std::printf("power window: activity written to %s\n", saif.c_str());
  return 0;
}
