#include <Eigen/Sparse>
#include <Eigen/SparseCholesky>

#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Branch {
  int from;
  int to;
  double ohms;
};

int main(int argc, char** argv)
{
  if (argc != 3) {
    std::cerr << "usage: grid_solve NETWORK.sp BRANCHES\n";
    return 2;
  }
  std::ifstream spice(argv[1]);
  if (!spice) {
    std::cerr << "grid_solve: cannot read " << argv[1] << "\n";
    return 1;
  }

  // resistors, sinks and sources of the netlist
  std::unordered_map<std::string, int> index;
  std::vector<std::string> names;
  auto node = [&](const std::string& name) {
    auto found = index.find(name);
    if (found != index.end()) {
      return found->second;
    }
    index.emplace(name, names.size());
    names.push_back(name);
    return static_cast<int>(names.size()) - 1;
  };
  std::vector<Branch> branches;
  std::vector<std::pair<int, double>> sinks;
  std::vector<std::pair<int, double>> sources;
  bool ended = false;
  std::string line;
  std::size_t number = 0;
  while (std::getline(spice, line)) {
    number++;
    if (line.empty() || line[0] == '*') {
      continue;
    }
    if (line[0] == '.') {
      ended = ended || line.rfind(".END", 0) == 0;
      continue;
    }
    std::istringstream words(line);
    std::string name, first, second, value, dc;
    words >> name >> first >> second;
    try {
      if (name[0] == 'R') {
        words >> value;
        if (value.rfind("R=", 0) != 0) {
          throw std::invalid_argument(value);
        }
        branches.push_back({node(first), node(second), std::stod(value.substr(2))});
      } else if (name[0] == 'I' || name[0] == 'V') {
        words >> dc >> value;
        if (second != "0" || dc != "DC") {
          throw std::invalid_argument(line);
        }
        (name[0] == 'I' ? sinks : sources).push_back({node(first), std::stod(value)});
      } else {
        throw std::invalid_argument(name);
      }
    } catch (const std::exception&) {
      std::cerr << "grid_solve: " << argv[1] << ":" << number << ": '" << line << "' is not read\n";
      return 1;
    }
  }
  if (!ended || branches.empty() || sources.empty()) {
    std::cerr << "grid_solve: " << argv[1] << " is incomplete\n";
    return 1;
  }

  // A ground net's cells feed it their current, a power net's cells draw it.
  const bool ground = sources.front().second == 0.0;
  std::vector<char> fixed(names.size(), 0);
  std::vector<double> volts(names.size(), 0.0);
  for (const auto& [at, value] : sources) {
    fixed[at] = 1;
    volts[at] = value;
  }
  std::vector<int> row(names.size(), -1);
  int rows = 0;
  for (std::size_t at = 0; at < names.size(); at++) {
    if (!fixed[at]) {
      row[at] = rows++;
    }
  }

  // nodal equations with the sources eliminated
  Eigen::VectorXd feed = Eigen::VectorXd::Zero(rows);
  for (const auto& [at, amps] : sinks) {
    if (!fixed[at]) {
      feed[row[at]] += ground ? amps : -amps;
    }
  }
  std::vector<Eigen::Triplet<double>> entries;
  entries.reserve(4 * branches.size());
  for (const auto& branch : branches) {
    const double siemens = 1.0 / branch.ohms;
    const int a = branch.from;
    const int b = branch.to;
    if (!fixed[a]) {
      entries.emplace_back(row[a], row[a], siemens);
    }
    if (!fixed[b]) {
      entries.emplace_back(row[b], row[b], siemens);
    }
    if (!fixed[a] && !fixed[b]) {
      entries.emplace_back(row[a], row[b], -siemens);
      entries.emplace_back(row[b], row[a], -siemens);
    } else if (!fixed[a]) {
      feed[row[a]] += siemens * volts[b];
    } else if (!fixed[b]) {
      feed[row[b]] += siemens * volts[a];
    }
  }
  Eigen::SparseMatrix<double> conductance(rows, rows);
  conductance.setFromTriplets(entries.begin(), entries.end());
  Eigen::SimplicialLDLT<Eigen::SparseMatrix<double>> solver(conductance);
  if (solver.info() != Eigen::Success) {
    std::cerr << "grid_solve: the conductance matrix is not factored\n";
    return 1;
  }
  const Eigen::VectorXd solution = solver.solve(feed);
  if (solver.info() != Eigen::Success) {
    std::cerr << "grid_solve: the nodal equations are not solved\n";
    return 1;
  }
  for (std::size_t at = 0; at < names.size(); at++) {
    if (!fixed[at]) {
      volts[at] = solution[row[at]];
    }
  }
  const double residual = (conductance * solution - feed).cwiseAbs().maxCoeff();

  // every branch's current from its first node to its second, then the cells' pin voltages
  FILE* out = std::fopen(argv[2], "w");
  if (out == nullptr) {
    std::cerr << "grid_solve: cannot write " << argv[2] << "\n";
    return 1;
  }
  std::fprintf(out, "# nodes %zu branches %zu sinks %zu sources %zu residual %.3e A\n",
               names.size(), branches.size(), sinks.size(), sources.size(), residual);
  for (const auto& branch : branches) {
    std::fprintf(out, "B %s %s %.9e\n", names[branch.from].c_str(), names[branch.to].c_str(),
                 (volts[branch.from] - volts[branch.to]) / branch.ohms);
  }
  for (std::size_t at = 0; at < names.size(); at++) {
    if (names[at].rfind("ITermNode_", 0) == 0) {
      std::fprintf(out, "V %s %.9e\n", names[at].c_str(), volts[at]);
    }
  }
  return std::fclose(out) == 0 ? 0 : 1;
}
